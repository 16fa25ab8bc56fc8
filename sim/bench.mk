# testbench of event_builder in Verilator: make -f sim/bench.mk bench (from the repository root)

BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 3
SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

BENCH_RTL := rtl/event_builder_pkg.sv $(filter-out rtl/event_builder_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# behavioural cell models and the kit's SRAM models, for simulation only
BENCH_MODELS := sim/kit_cells.sv \
	$(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_FILES := model/event_model.sv tb/bench_pkg.sv tb/adc_source.sv tb/trigger_monitor.sv \
	tb/link_receiver.sv tb/ahb_master.sv tb/event_builder_tb.sv

# One entry per run; commas separate the plusargs of a run. counter_carry simulates 10.9 ms and
# takes about a minute.
BENCH_RUNS := test=workload test=registers test=resets test=reset_random,seed=1 \
	test=reset_random,seed=2 test=backpressure test=link_timeout test=link_stall \
	test=ts_sync test=coincidence test=filters test=pulses \
	test=reset_sweep,transfer=settings_smp test=reset_sweep,transfer=settings_link \
	test=reset_sweep,transfer=counters_smp test=reset_sweep,transfer=counters_link \
	test=reset_sweep,transfer=flush test=reset_sweep,transfer=fifo test=reset_sweep,transfer=watermark \
	test=reset_sweep,transfer=counters_smp,kind=0,dense test=copy_age test=counter_carry \
	test=smp_reset_settings test=marker_link_reset test=pileup_flush test=merge_rate \
	test=flush_link_reset

BENCH_BINARY := $(BENCH_BUILD)/obj/Vevent_builder_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) sim/bench.mk
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps \
		-DFUNCTIONAL --top-module event_builder_tb -Mdir $(BENCH_BUILD)/obj \
		$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
		|| (tail -40 $(BENCH_BUILD)/build.log; exit 1)

# a run passes when its last line of its own is BENCH PASS and no line says BENCH FAIL
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/$$run.log; \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=8 > $$log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf '%-28s pass %6.1f s\n' $$run $$seconds; \
		else \
			printf '%-28s FAIL %6.1f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL\|%Error' $$log)"; \
			failed=1; \
		fi; \
		grep -h '^FIGURE' $$log || true; \
	done; \
	exit $$failed
