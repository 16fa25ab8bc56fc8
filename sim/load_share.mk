# load share of every clock gate in the workload run: make load-share (from the repository root)

ifndef BENCH_FILES
include sim/bench.mk
endif

SHARE_BUILD ?= build/load_share
SHARE_BINARY := $(SHARE_BUILD)/obj/Vevent_builder_tb

.PHONY: load-share

$(SHARE_BINARY): $(BENCH_RTL) $(BENCH_FILES) sim/load_share.sv sim/load_share.mk
	mkdir -p $(SHARE_BUILD)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps \
		-DFUNCTIONAL --top-module event_builder_tb -Mdir $(SHARE_BUILD)/obj \
		$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) sim/load_share.sv > $(SHARE_BUILD)/build.log 2>&1 \
		|| (tail -40 $(SHARE_BUILD)/build.log; exit 1)

# the run must pass and print a share for every gate
load-share: $(SHARE_BINARY)
	$(SHARE_BINARY) +test=workload +period_ns=8 > $(SHARE_BUILD)/workload.log 2>&1
	test "$$(grep -v '^- ' $(SHARE_BUILD)/workload.log | grep -v '^LOAD_SHARE' | tail -1)" = "BENCH PASS"
	python3 scripts/load_share.py --log $(SHARE_BUILD)/workload.log --out $(SHARE_BUILD)/load_share.tsv

# gates, registers and shares by group, with the synthesized netlist
SHARE_NETLIST ?= build/synth/event_builder.v
.PHONY: gating-selection
gating-selection: load-share
	test -s $(SHARE_NETLIST)
	python3 scripts/gating_selection.py --netlist $(SHARE_NETLIST) --shares $(SHARE_BUILD)/load_share.tsv \
	  --out $(SHARE_BUILD)/gating_selection.tsv
