# layout flow: OpenROAD-flow-scripts run on laypnr, from the synthesized netlist

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/event_builder.v
FLOW_SDC ?= constraints/flow.sdc
FLOW_THREADS ?= 12
CLOCK_TREE ?= loaded
FLOW_VARIANT := $(if $(filter loaded,$(CLOCK_TREE)),loaded,base)
FLOW_RESULTS = $(abspath $(FLOW_DIR))/results/ihp-sg13g2/event_builder/$(FLOW_VARIANT)
LAYPNR = /usr/local/bin/laypnr

# the synthesized netlist stands in for the flow's own synthesis; -o keeps make from redoing it
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  NUM_CORES=$(FLOW_THREADS) \
  CLOCK_TREE=$(CLOCK_TREE) FLOW_VARIANT=$(FLOW_VARIANT) \
  PRE_FLOORPLAN_TCL=$(abspath tools/flow_settings.tcl) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# laypnr writes its own database format: hand layouts on as DEF
define write_def
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(1) $(2) $(basename $(2)).v > $(FLOW_DIR)/write_def.tcl
	$(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/write_def.tcl > $(FLOW_DIR)/write_def.log 2>&1
endef

.PHONY: floorplan place cts grt route finish final

floorplan: $(FLOW_NETLIST) $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	# the constraints source their neighbours, so the flow's copy points back to them
	echo 'source $(abspath $(FLOW_SDC))' > $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

place:
	test -f $(FLOW_RESULTS)/2_floorplan.odb || $(MAKE) --no-print-directory floorplan
	$(ORFS) clean_place
	$(ORFS) place
	$(call write_def,$(FLOW_RESULTS)/3_place.odb,$(FLOW_DIR)/placed.def)
	cp $(FLOW_RESULTS)/scan_chains.tsv $(FLOW_DIR)/scan_chains.tsv

# the flow redoes the floorplan and placement when their scripts change, so the placed DEF is
# written again from the placement that the tree was built on
cts:
	test -f $(FLOW_RESULTS)/3_place.odb || $(MAKE) --no-print-directory place
	$(ORFS) clean_cts
	$(ORFS) cts
	$(call write_def,$(FLOW_RESULTS)/3_place.odb,$(FLOW_DIR)/placed.def)
	cp $(FLOW_RESULTS)/scan_chains_placed.tsv $(FLOW_DIR)/scan_chains.tsv

# global route alone, to judge congestion before the detailed router
grt:
	test -f $(FLOW_RESULTS)/4_cts.odb || $(MAKE) --no-print-directory cts
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

route:
	test -f $(FLOW_RESULTS)/4_cts.odb || $(MAKE) --no-print-directory cts
	$(ORFS) clean_route
	$(ORFS) route

finish:
	test -f $(FLOW_RESULTS)/5_route.odb || $(MAKE) --no-print-directory route
	$(ORFS) clean_finish
	$(ORFS) finish
	$(call write_def,$(FLOW_RESULTS)/6_final.odb,$(FLOW_DIR)/final.def)
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_DIR)/final.gds
	# the loaded trees stitch the chains again after the tree is built
	cp $(FLOW_RESULTS)/scan_chains.tsv $(FLOW_DIR)/scan_chains.tsv

final: finish

# own checks, read from DEF and SPEF
.PHONY: check-floorplan clock-windows

check-floorplan:
	$(LAYPNR) -threads 1 -exit -no_init scripts/check_floorplan.tcl

# arrivals on the final layout with each corner's extracted parasitics, by default the routed
# repair's, which are extracted as the sign-off extracts them
clock-windows: SPEF_SLOW ?= $(FLOW_RESULTS)/5_eco_slow.spef
clock-windows: SPEF_FAST ?= $(FLOW_RESULTS)/5_eco_fast.spef
clock-windows:
	SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) $(LAYPNR) -threads 1 -exit -no_init scripts/clock_windows.tcl

# hold buffers that stood before the routed-design repair, from the global-route database
.PHONY: hold-buffer-names
hold-buffer-names:
	mkdir -p $(BUILD)/clock_network
	DATABASE=$(FLOW_RESULTS)/5_1_grt.odb NAMES=$(BUILD)/clock_network/holds_before_route.txt \
	  $(LAYPNR) -threads 1 -exit -no_init scripts/hold_buffer_names.tcl

# worst slack at the clock gates' enable pins by unit, with the sign-off's parasitics
.PHONY: gate-enables
gate-enables:
	for mode in func capture; do for corner in slow fast; do \
	  spef=$(SIGNOFF_OUT)/parasitics/$$(case $$corner in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; esac).spef; \
	  log=$(BUILD)/gate_enables_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner SPEF=$$spef DEF=$(BUILD)/flow/final.def \
	    $(LAYPNR) -threads 4 -exit -no_init scripts/gate_enables.tcl > $$log 2>&1 || { grep 'gate_enables\|Error' $$log | tail -3; exit 1; }; \
	  grep '^gate_enables' $$log; \
	done; done

# hand-off views, one session a corner so that each model holds its own corner's delays
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift capture

.PHONY: handoff-views
handoff-views:
	test -f $(FLOW_RESULTS)/6_final.odb || $(MAKE) --no-print-directory final
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/event_builder.gds
	# the nominal parasitics of the routed repair, extracted as the sign-off extracts them
	cp $(FLOW_RESULTS)/5_eco.spef $(HANDOFF_DIR)/event_builder.spef
	# each corner's parasitics, as the block was signed off: nominal capacitance times 1.12 and 0.88
	python3 scripts/scale_spef.py $(HANDOFF_DIR)/event_builder.spef $(HANDOFF_DIR)/event_builder_slow.spef 1.12
	python3 scripts/scale_spef.py $(HANDOFF_DIR)/event_builder.spef $(HANDOFF_DIR)/event_builder_fast.spef 0.88
	# mode constraints and every file that they source, at the same paths relative to each other
	# A source line in another form cannot be followed, so it fails the target.
	rm -f $(HANDOFF_DIR)/*.sdc
	cd constraints && pending="$(HANDOFF_MODES:%=%.sdc)" && copied= && \
	while [ -n "$$pending" ]; do \
	  set -- $$pending; file=$$1; shift; pending="$$*"; \
	  case " $$copied " in *" $$file "*) continue ;; esac; \
	  test -f $$file || { echo "handoff: constraints/$$file is missing"; exit 1; }; \
	  mkdir -p $(abspath $(HANDOFF_DIR))/$$(dirname $$file); \
	  cp $$file $(abspath $(HANDOFF_DIR))/$$file; \
	  copied="$$copied $$file"; \
	  sourced=$$(sed -n 's/^[[:space:]]*source \[file join \$$constraints \([^] ]*\)\][[:space:]]*$$/\1/p' $$file); \
	  test $$(grep -c '^[[:space:]]*source[[:space:]]' $$file) -eq $$(echo $$sourced | wc -w) \
	    || { echo "handoff: constraints/$$file has a source line that is not [file join \$$constraints NAME]"; exit 1; }; \
	  for name in $$sourced; do \
	    path=$$(dirname $$file)/$$name; path=$${path#./}; \
	    test -f $$path || { echo "handoff: constraints/$$file sources constraints/$$path, which is missing"; exit 1; }; \
	    pending="$$pending $$path"; \
	  done; \
	done; \
	echo "handoff: copied$$copied"
	for corner in slow fast; do \
	  HANDOFF_DATABASE=$(FLOW_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/event_builder_$$corner.spef \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit tools/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	  test -s $(HANDOFF_DIR)/event_builder_$$corner.lib || { echo "handoff: no $$corner view"; exit 1; }; \
	done
	test -s $(HANDOFF_DIR)/event_builder.lef && test -s $(HANDOFF_DIR)/event_builder.v

# the models beside the block's own timing, for a few port arcs at both corners
.PHONY: model-arcs
model-arcs: DEF ?= $(FLOW_DIR)/final.def
model-arcs:
	HANDOFF_DIR=$(HANDOFF_DIR) DEF=$(DEF) $(LAYPNR) -threads 1 -exit -no_init scripts/model_arcs.tcl

# exceptions: endpoints of each one per mode, and the proof for those that shift times inside scan_clk
.PHONY: check-exceptions
check-exceptions:
	mkdir -p $(BUILD)/exceptions
	DEF=$(FLOW_DIR)/final.def SCAN_CHAINS=$(FLOW_DIR)/scan_chains.tsv THREADS=3 \
	  REPORT=$(BUILD)/exceptions/tables.rst ENDPOINT_LIST=$(BUILD)/exceptions/endpoints.tsv \
	  $(LAYPNR) -threads 3 -exit -no_init scripts/exception_endpoints.tcl
	python3 scripts/shift_exception_proof.py $(FLOW_DIR)/final.v $(BUILD)/exceptions/endpoints.tsv

# registers kept through a link-domain reset load from nothing that the reset clears
.PHONY: check-kept-state
check-kept-state: $(FLOW_NETLIST)
	NETLIST=$(FLOW_NETLIST) $(LAYPNR) -threads 1 -exit -no_init scripts/kept_state_cone.tcl
