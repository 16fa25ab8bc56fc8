# the tree is built: time with propagated clocks, then repair and legalize
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement
if { $::env(CLOCK_TREE) == "loaded" } {
  source [file join [file dirname [info script]] clock_loads.tcl]
} else {
  source [file join [file dirname [info script]] clock_shaping.tcl]
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
