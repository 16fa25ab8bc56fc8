# settings shadows through hresetn, with a probe bound into each handshake: make settings-hold
# (from the repository root)

ifndef BENCH_FILES
include sim/bench.mk
endif

HOLD_BUILD ?= build/settings_hold
HOLD_BINARY := $(HOLD_BUILD)/obj/Vsettings_hold_tb

.PHONY: settings-hold

$(HOLD_BINARY): $(BENCH_RTL) sim/settings_hold_tb.sv sim/settings_hold.mk
	mkdir -p $(HOLD_BUILD)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps \
		-DFUNCTIONAL --top-module settings_hold_tb -Mdir $(HOLD_BUILD)/obj \
		$(BENCH_MODELS) $(BENCH_RTL) sim/settings_hold_tb.sv > $(HOLD_BUILD)/build.log 2>&1 \
		|| (tail -40 $(HOLD_BUILD)/build.log; exit 1)

# the run passes on its pass line with no failure line
settings-hold: $(HOLD_BINARY)
	@log=$(HOLD_BUILD)/settings_hold.log; \
	$(HOLD_BINARY) > $$log 2>&1; \
	code=$$?; \
	grep -h '^settings hold:' $$log; \
	if [ $$code -eq 0 ] && grep -q '^SETTINGS_HOLD PASS' $$log && ! grep -q 'SETTINGS_HOLD FAIL' $$log; then \
		echo "settings-hold: pass"; \
	else \
		echo "settings-hold: FAIL $$(grep -m1 'SETTINGS_HOLD FAIL\|%Error' $$log)"; \
		exit 1; \
	fi
