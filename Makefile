CHANNELS ?= 5
BUILD := build

.PHONY: all ci handoff signoff signoff-early check-floorplan picture clean

all: handoff

handoff: handoff-views

-include tools/synthesis.mk
-include tools/equivalence.mk
-include tools/flow.mk
-include tools/netlist_sims.mk
-include sim/bench.mk
-include model/model.mk

# sign-off
signoff: final
	signoff run signoff/event_builder.toml

signoff-early: place
	signoff run signoff/event_builder.toml --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff/early

check-floorplan:
	openroad -exit -no_init scripts/check_floorplan.tcl

picture:
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl

# continuous integration: function, synthesis, placement, early sign-off, floorplan and equivalence
SIGNOFF_CI := lock,design,bench

ci:
	signoff run signoff/event_builder.toml --only $(SIGNOFF_CI) --out $(BUILD)/signoff/ci
	$(MAKE) synth
	$(MAKE) place
	signoff run signoff/event_builder.toml --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff/early
	$(MAKE) check-floorplan
	$(MAKE) equiv NETLIST=$(BUILD)/flow/placed.v SCAN=1

clean:
	rm -rf $(BUILD)/*
