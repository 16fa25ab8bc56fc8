# sustained workload of the testbench at eight channels, outside CI: make bench-rate8 (from the repository root)

ifndef BENCH_FILES
include sim/bench.mk
endif

BENCH8_BUILD ?= build/bench8
BENCH8_ARGS ?= +test=workload +period_ns=8

BENCH8_BINARY := $(BENCH8_BUILD)/obj/Vevent_builder_tb

.PHONY: bench-rate8

$(BENCH8_BINARY): $(BENCH_RTL) $(BENCH_FILES) sim/bench.mk sim/rate8.mk
	mkdir -p $(BENCH8_BUILD)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps \
		-DFUNCTIONAL --top-module event_builder_tb +define+BENCH_CHANNELS=8 -Mdir $(BENCH8_BUILD)/obj \
		$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH8_BUILD)/build.log 2>&1 \
		|| (tail -40 $(BENCH8_BUILD)/build.log; exit 1)

# the testbench spaces the pulses by 4 x CHANNELS samples on average, 3.9 M hits/s per channel here
bench-rate8: $(BENCH8_BINARY)
	@log=$(BENCH8_BUILD)/workload.log; \
	start=$$(date +%s.%N); \
	$(BENCH8_BINARY) $(BENCH8_ARGS) > $$log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	grep -h '^stream:\|^FIGURE' $$log; \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
		printf 'workload, 8 channels         pass %6.1f s\n' $$seconds; \
	else \
		printf 'workload, 8 channels         FAIL %6.1f s  %s\n' $$seconds "$$(grep -m1 'BENCH FAIL\|%Error' $$log)"; \
		exit 1; \
	fi
