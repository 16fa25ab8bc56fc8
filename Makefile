CHANNELS ?= 5
BUILD := build

.PHONY: all ci handoff signoff signoff-early clock-network check-macro-drc picture clean

all: handoff

handoff: handoff-views

-include tools/synthesis.mk
-include tools/equivalence.mk
-include tools/flow.mk
-include tools/netlist_sims.mk
-include tools/parasitics.mk
-include sim/bench.mk
-include sim/rate8.mk
-include sim/load_share.mk
-include sim/release_compare.mk
-include sim/reset_terms.mk
-include sim/settings_hold.mk
-include sim/mutant_bench.mk
-include tools/mutant_proofs.mk
-include tools/four_state.mk
-include model/model.mk

# sign-off; SIGNOFF_FLAGS=--record renews runs/signoff.csv
signoff: final
	signoff run signoff/event_builder.toml $(SIGNOFF_FLAGS)
	$(MAKE) clock-network
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/flow/final.def
	$(MAKE) check-macro-drc
	$(MAKE) clock-windows SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
	$(MAKE) gate-enables
	$(MAKE) check-exceptions
	$(MAKE) sim-netlist SCAN_NETLIST=$(BUILD)/flow/final.v
	$(MAKE) equiv NETLIST=$(BUILD)/flow/final.v SCAN=1
	$(MAKE) settings-hold
	$(MAKE) check-kept-state

# clock power by part, hold buffers by class and adc output slack, from the sign-off's reports
SIGNOFF_OUT ?= $(BUILD)/signoff/event_builder
clock-network: hold-buffer-names
	python3 scripts/clock_network.py --def $(SIGNOFF_OUT)/layout/final.def \
	  --holds-before $(BUILD)/clock_network/holds_before_route.txt \
	  --spef $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --power $(SIGNOFF_OUT)/power --timing $(SIGNOFF_OUT)/timing --out $(BUILD)/clock_network
	python3 scripts/clock_gating_candidates.py --def $(SIGNOFF_OUT)/layout/final.def \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --power $(SIGNOFF_OUT)/power --activity $(SIGNOFF_OUT)/activity/activity.tcl --out $(BUILD)/clock_network

# the kit's DRC decks, main and extra rules, on strips around every SRAM edge of the final GDS,
# SRAM layouts included, which the sign-off reads as black boxes
MACRO_DRC_GDS ?= $(BUILD)/flow/final.gds
MACRO_DRC_THREADS ?= 8
check-macro-drc:
	python3 scripts/macro_edge_drc.py --gds $(MACRO_DRC_GDS) --top event_builder \
	  --out $(BUILD)/macro_edge_drc --threads $(MACRO_DRC_THREADS)

signoff-early: place
	signoff run signoff/event_builder.toml --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff/early

picture:
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl

# continuous integration: function, synthesis, layout to GDS, own checks, equivalence and timing
SIGNOFF_CI := lock,design,bench,coverage,mutants

ci:
	signoff run signoff/event_builder.toml --only $(SIGNOFF_CI) --out $(BUILD)/signoff/ci
	$(MAKE) settings-hold
	$(MAKE) synth
	$(MAKE) check-kept-state
	$(MAKE) place
	signoff run signoff/event_builder.toml --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff/early
	$(MAKE) check-floorplan
	$(MAKE) final
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/flow/final.def
	$(MAKE) check-macro-drc
	$(MAKE) sim-netlist SCAN_NETLIST=$(BUILD)/flow/final.v
	$(MAKE) equiv NETLIST=$(BUILD)/flow/final.v SCAN=1
	$(MAKE) check-exceptions
	signoff run signoff/event_builder.toml --only slack,electrical,clocks --out $(BUILD)/signoff/timing

clean:
	rm -rf $(BUILD)/*
