# gate-level simulations in Poppy: make sim-netlist (from the repository root)

CHANNELS ?= 5
PDK_ROOT ?= /opt/pdk
SYNTH_DIR ?= build/synth

SIMS_DIR ?= build/sims
SIMS_NETLIST ?= $(SYNTH_DIR)/event_builder.v
SCAN_NETLIST ?= build/flow/placed.v
SCAN_CHAINS ?= build/flow/scan_chains.tsv
SIMS_THREADS ?= 4
SIMS_SEED ?= 1
SIMS_TIMEOUT_S ?= 300

# seeded faults of the negative runs
FOUR_STATE_FAULT ?= u_event_assembly.u_link_formatter.landed_pointer[0]
GATE_FAULT ?= g_channel[0].u_channel.u_assembler.tail[0]
SCAN_FAULT_CHAIN ?= 3
SCAN_FAULT_POSITION ?= 100

# the kit's cell and SRAM models, read where they lie
CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIMS_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SIMS_RUNS := sim-controller sim-controller-fault sim-four-state sim-four-state-fault sim-four-state-gate-fault \
	sim-scan-shift sim-scan-shift-fault

.PHONY: sim-netlist $(SIMS_RUNS)

sims_comma := ,

# $(call sims_need,FILES): stop on a missing input
sims_need = for file in $(1); do test -s "$$file" || { echo "$@: FAIL, missing $$file"; exit 1; }; done

# $(call sims_run,TOP,NETLIST,PLUSARGS,MORE_FILES): compile and run in four states, leaving the exit code and seconds
sims_run = mkdir -p $(SIMS_DIR)/$@; \
	printf '%s\n' -DFUNCTIONAL $(SIMS_MODELS) $(2) sim/$(1).sv $(4) > $(SIMS_DIR)/$@/files.f; \
	start=$$(date +%s); \
	timeout $(SIMS_TIMEOUT_S) poppy sim -f $(SIMS_DIR)/$@/files.f --top $(1) --seed $(SIMS_SEED) -nospecify \
	  --threads $(SIMS_THREADS) --build-threads $(SIMS_THREADS) -G CHANNELS=$(CHANNELS) $(3) \
	  > $(SIMS_DIR)/$@/sim.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	result=$$(grep -m1 '^RESULT' $(SIMS_DIR)/$@/sim.log); \
	if [ $$status -eq 124 ]; then result="timed out after $(SIMS_TIMEOUT_S) s"; fi; \
	if [ -z "$$result" ]; then result="no result, $$(grep -m1 -i 'error' $(SIMS_DIR)/$@/sim.log)"; fi

# a run passes on exit 0 with its testbench's pass line
sims_expect_pass = if [ $$status -eq 0 ] && echo "$$result" | grep -q '^RESULT pass:'; then \
	  echo "$@: pass in $$seconds s, $${result\#RESULT pass: }"; \
	else \
	  echo "$@: FAIL in $$seconds s, exit $$status, $$result"; exit 1; \
	fi

# $(call sims_expect_fault,PATTERN): a negative run passes only when the testbench itself reports the
# seeded fault; a compile error, a crash or a time-out fails it
sims_expect_fault = if [ $$status -ne 0 ] && [ $$status -ne 124 ] && echo "$$result" | grep -q '^RESULT fail:' \
	  && grep -q -- '$(1)' $(SIMS_DIR)/$@/sim.log; then \
	  echo "$@: pass in $$seconds s, fault caught: $${result\#RESULT fail: }"; \
	else \
	  echo "$@: FAIL in $$seconds s, fault not caught, exit $$status, $$result"; exit 1; \
	fi

sim-controller:
	@$(call sims_need,$(SIMS_NETLIST) $(SIMS_MODELS)); \
	$(call sims_run,controller_netlist_tb,$(SIMS_NETLIST)); \
	$(sims_expect_pass)

sim-controller-fault:
	@$(call sims_need,$(SIMS_NETLIST) $(SIMS_MODELS)); \
	mkdir -p $(SIMS_DIR)/$@; \
	python3 scripts/netlist_sim_mutate.py third-pulse $(SIMS_NETLIST) $(SIMS_DIR)/$@/event_builder.v \
	  > $(SIMS_DIR)/$@/mutate.log 2>&1 || { echo "$@: FAIL, $$(tail -1 $(SIMS_DIR)/$@/mutate.log)"; exit 1; }; \
	$(call sims_run,controller_netlist_tb,$(SIMS_DIR)/$@/event_builder.v); \
	$(call sims_expect_fault,clk_smp tree gave [0-9]* capture pulses$(sims_comma) expected)

# every clock gate of the netlist must be among the gated clocks checked
sim-four-state:
	@$(call sims_need,$(SIMS_NETLIST) $(SIMS_MODELS)); \
	$(call sims_run,four_state_tb,$(SIMS_NETLIST),,sim/gated_clock_check.sv); \
	gates=$$(grep -c '^ *sg13g2_slgcp_1 ' $(SIMS_NETLIST)); \
	if [ $$status -eq 0 ] && ! echo "$$result" | grep -q " $$gates gated clocks known"; then \
	  result="RESULT fail: $$gates clock gates in the netlist, not all checked: $$result"; status=1; \
	fi; \
	$(sims_expect_pass)

sim-four-state-fault:
	@$(call sims_need,$(SIMS_NETLIST) $(SIMS_MODELS)); \
	mkdir -p $(SIMS_DIR)/$@; \
	python3 scripts/netlist_sim_mutate.py tie-reset $(SIMS_NETLIST) $(SIMS_DIR)/$@/event_builder.v '$(FOUR_STATE_FAULT)' \
	  > $(SIMS_DIR)/$@/mutate.log 2>&1 || { echo "$@: FAIL, $$(tail -1 $(SIMS_DIR)/$@/mutate.log)"; exit 1; }; \
	$(call sims_run,four_state_tb,$(SIMS_DIR)/$@/event_builder.v,,sim/gated_clock_check.sv); \
	$(call sims_expect_fault,RESULT fail: unknown after release at.* link_kchar)

sim-four-state-gate-fault:
	@$(call sims_need,$(SIMS_NETLIST) $(SIMS_MODELS)); \
	mkdir -p $(SIMS_DIR)/$@; \
	python3 scripts/netlist_sim_mutate.py tie-reset $(SIMS_NETLIST) $(SIMS_DIR)/$@/event_builder.v '$(GATE_FAULT)' \
	  > $(SIMS_DIR)/$@/mutate.log 2>&1 || { echo "$@: FAIL, $$(tail -1 $(SIMS_DIR)/$@/mutate.log)"; exit 1; }; \
	$(call sims_run,four_state_tb,$(SIMS_DIR)/$@/event_builder.v,,sim/gated_clock_check.sv); \
	$(call sims_expect_fault,RESULT fail: unknown after release at.*gated clock)

sim-scan-shift:
	@$(call sims_need,$(SCAN_NETLIST) $(SCAN_CHAINS) $(SIMS_MODELS)); \
	mkdir -p $(SIMS_DIR)/$@; \
	python3 scripts/scan_chain_lengths.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SIMS_DIR)/$@/chain_lengths.hex \
	  > $(SIMS_DIR)/$@/chains.log 2>&1 || { echo "$@: FAIL, $$(tail -1 $(SIMS_DIR)/$@/chains.log)"; exit 1; }; \
	$(call sims_run,scan_shift_tb,$(SCAN_NETLIST),+chain_lengths=$(SIMS_DIR)/$@/chain_lengths.hex); \
	$(sims_expect_pass)

sim-scan-shift-fault:
	@$(call sims_need,$(SCAN_NETLIST) $(SCAN_CHAINS) $(SIMS_MODELS)); \
	mkdir -p $(SIMS_DIR)/$@; \
	python3 scripts/scan_chain_lengths.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SIMS_DIR)/$@/chain_lengths.hex \
	  > $(SIMS_DIR)/$@/chains.log 2>&1 || { echo "$@: FAIL, $$(tail -1 $(SIMS_DIR)/$@/chains.log)"; exit 1; }; \
	python3 scripts/netlist_sim_mutate.py swap-scan $(SCAN_NETLIST) $(SIMS_DIR)/$@/netlist.v $(SCAN_CHAINS) \
	  $(SCAN_FAULT_CHAIN) $(SCAN_FAULT_POSITION) \
	  > $(SIMS_DIR)/$@/mutate.log 2>&1 || { echo "$@: FAIL, $$(tail -1 $(SIMS_DIR)/$@/mutate.log)"; exit 1; }; \
	$(call sims_run,scan_shift_tb,$(SIMS_DIR)/$@/netlist.v,+chain_lengths=$(SIMS_DIR)/$@/chain_lengths.hex); \
	$(call sims_expect_fault,RESULT fail: wrong bits on chains $(SCAN_FAULT_CHAIN)$$)

# every run, each with its verdict, failing if any failed
sim-netlist:
	@failed=0; \
	for run in $(SIMS_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || failed=1; \
	done; \
	exit $$failed
