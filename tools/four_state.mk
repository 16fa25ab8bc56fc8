# the testbench's runs in Poppy, which simulates in four states, so that a reset that starts
# unknown falls to 0: make bench-four-state (the RTL) and bench-reset-terms-four-state (the copy
# without the reset terms of three gate enables, from sim/reset_terms.mk)

FOUR_STATE_BUILD ?= build/four_state
FOUR_STATE_RUNS ?= $(BENCH_RUNS)

# $(call four_state_runs,NAME,RTL FILES)
define four_state_runs
	rm -rf $(FOUR_STATE_BUILD)/$(1)
	mkdir -p $(FOUR_STATE_BUILD)/$(1)
	for file in $(BENCH_MODELS) $(2) $(BENCH_FILES); do realpath $$file || exit 1; done > $(FOUR_STATE_BUILD)/$(1)/files.f
	failed=0; \
	for run in $(FOUR_STATE_RUNS); do \
	  log=$(FOUR_STATE_BUILD)/$(1)/$$run.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(FOUR_STATE_BUILD)/$(1)/files.f --top event_builder_tb --timescale 1ns/1ps -DFUNCTIONAL \
	    $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=8 > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v 'warning:' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-28s pass %6.1f s\n' $$run $$seconds; \
	  else \
	    printf '%-28s FAIL %6.1f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL\|error' $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: bench-four-state bench-reset-terms-four-state

bench-four-state:
	$(call four_state_runs,rtl,$(BENCH_RTL))

bench-reset-terms-four-state: reset-terms-copy
	$(call four_state_runs,reset_terms,$(TERMS_RTL))
