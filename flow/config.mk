export DESIGN_NAME = event_builder
export DESIGN_NICKNAME = event_builder
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export SDC_FILE ?= $(FLOW_DIR)/../constraints/flow.sdc

# libraries and macros
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan: the outline is frozen with the RTL. The cells and macros of run signoff-r8 occupy
# 3,891,520 um2 after placement and its repair; at 62% and 2:1 that asks for a core of about
# 3543 x 1772 um. The core is 7,382 sites of 0.48 um (3543.36 um) by 469 rows of 3.78 um
# (1772.82 um), which is 2:1 within 1.14 um, 6,281,739 um2 and 61.95% for that area. With margins of
# 9.6 um east and west and 11.34 um north and south the die is 3562.56 x 1795.50 um (6.397 mm2).
export DIE_AREA = 0 0 3562.56 1795.5
export CORE_AREA = 9.6 11.34 3552.96 1784.16
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/place_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pins.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree: designed trunks with local trees sized by load below each tap (loaded), or the tree
# builder's own structure below each controller (stock, release 1.0)
export CLOCK_TREE ?= loaded
ifeq ($(CLOCK_TREE),loaded)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunks.tcl
else
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
endif
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# Setup read 0.2 ns better at global route than once extracted (the AHB read mux went from +0.24
# to -0.68 ns), so the repairs before routing keep a margin.
export SETUP_SLACK_MARGIN = 0.3

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/finish_checks.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
