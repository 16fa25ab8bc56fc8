# the gated RTL against release 1.2's RTL in one simulation: make release-compare (from the repository root)

PDK_ROOT ?= /opt/pdk
COMPARE_BUILD ?= build/release_compare
COMPARE_BASE ?= c67a7fe
COMPARE_THREADS ?= 4
COMPARE_TIMEOUT_S ?= 3600
COMPARE_SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

COMPARE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COMPARE_BASE_FILES = $(shell git show $(COMPARE_BASE):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
COMPARE_MODELS = sim/kit_cells.sv \
	$(COMPARE_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(COMPARE_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(COMPARE_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(COMPARE_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

COMPARE_BINARY := $(COMPARE_BUILD)/obj/Vrelease_compare
COMPARE_CASES := tests/cases/release_witness_functional.txt tests/cases/release_random.txt \
	tests/cases/release_random_bursts.txt

.PHONY: release-compare release-compare-build release-compare-fault release-compare-witness

# release 1.2's files come from its commit, with r12_ before every module and package name
$(COMPARE_BINARY): $(COMPARE_RTL) sim/release_compare.sv sim/kit_cells.sv sim/release_compare.mk scripts/prefix_modules.py
	rm -rf $(COMPARE_BUILD)/base $(COMPARE_BUILD)/base_prefixed
	mkdir -p $(COMPARE_BUILD)/base
	for file in $(COMPARE_BASE_FILES); do \
	  git show $(COMPARE_BASE):$$file > $(COMPARE_BUILD)/base/$$(basename $$file) || exit 1; \
	done
	python3 scripts/prefix_modules.py --prefix r12_ --out $(COMPARE_BUILD)/base_prefixed \
	  $(addprefix $(COMPARE_BUILD)/base/,$(notdir $(COMPARE_BASE_FILES)))
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module r12_event_builder $(COMPARE_MODELS) \
	  $(addprefix $(COMPARE_BUILD)/base_prefixed/,$(notdir $(COMPARE_BASE_FILES))) > $(COMPARE_BUILD)/base_lint.log 2>&1 \
	  || { tail -20 $(COMPARE_BUILD)/base_lint.log; exit 1; }
	verilator --binary --timing -Wno-fatal -j $(COMPARE_THREADS) --timescale 1ns/1ps \
	  -DFUNCTIONAL --top-module release_compare -Mdir $(COMPARE_BUILD)/obj \
	  $(COMPARE_MODELS) $(COMPARE_RTL) $(addprefix $(COMPARE_BUILD)/base_prefixed/,$(notdir $(COMPARE_BASE_FILES))) \
	  sim/release_compare.sv > $(COMPARE_BUILD)/build.log 2>&1 \
	  || { tail -40 $(COMPARE_BUILD)/build.log; exit 1; }

release-compare-build: $(COMPARE_BINARY)

# $(call compare_run,CASE): run one case, leaving its log, exit code and seconds
compare_run = log=$(COMPARE_BUILD)/$$(basename $(1) .txt).log; \
	test -s $(1) || { echo "$(1): FAIL, missing"; exit 1; }; \
	start=$$(date +%s); \
	timeout $(COMPARE_TIMEOUT_S) $(COMPARE_BINARY) +case=$(1) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	result=$$(grep -m1 '^COMPARE \(PASS\|FAIL\)' $$log); \
	if [ $$status -eq 124 ]; then result="timed out after $(COMPARE_TIMEOUT_S) s"; fi; \
	if [ -z "$$result" ]; then result="no result line, exit $$status"; fi

# a case passes on exit 0 with the pass line and no failure line
release-compare: $(COMPARE_BINARY)
	@failed=0; \
	for case in $(COMPARE_CASES); do \
	  $(call compare_run,$$case); \
	  if [ $$status -eq 0 ] && echo "$$result" | grep -q '^COMPARE PASS' && ! grep -q '^COMPARE FAIL' $$log; then \
	    echo "$$case: pass in $$seconds s"; \
	  else \
	    echo "$$case: FAIL in $$seconds s, $$result"; grep -m5 '^MISMATCH' $$log; failed=1; \
	  fi; \
	  grep -h '^ACTIVITY' $$log || true; \
	done; \
	exit $$failed

# negative run: a read that only the gated design sees must show on its read data
release-compare-fault: $(COMPARE_BINARY)
	@$(call compare_run,tests/cases/release_compare_fault.txt); \
	if [ $$status -eq 0 ] && echo "$$result" | grep -q '^COMPARE FAIL:.* mismatches' \
	  && grep -m1 '^MISMATCH' $$log | grep -q ' ahb_hrdata:'; then \
	  echo "$@: pass in $$seconds s, fault caught: $$(grep -m1 '^MISMATCH' $$log)"; \
	else \
	  echo "$@: FAIL in $$seconds s, fault not caught, $$result"; exit 1; \
	fi

# the checker's counterexample as it was found, test enable included: its difference must show at the
# FIFO write address that the checker named
release-compare-witness: $(COMPARE_BINARY)
	@$(call compare_run,tests/cases/release_witness.txt); \
	if [ $$status -eq 0 ] && echo "$$result" | grep -q '^COMPARE FAIL:.* mismatches' \
	  && grep -q '^MISMATCH .* g_channel\[0\]\.u_channel\.u_fifo\.u_memory\.u_macro\.A_ADDR:' $$log; then \
	  echo "$@: pass in $$seconds s, difference reproduced: $$(grep -m1 'g_channel\[0\].*A_ADDR:' $$log)"; \
	else \
	  echo "$@: FAIL in $$seconds s, difference not reproduced, $$result"; exit 1; \
	fi
