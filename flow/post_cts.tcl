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

# register arrivals per domain as the tree stage estimates them, to set beside the routed sign-off;
# the controllers' own sequencers are left out, as in the clock window measurement
if { $::env(CLOCK_TREE) == "loaded" } {
  # nominal, as in func mode, where the bus clock's test mux is held functional; the constraints
  # are read again afterwards for their derates
  unset_timing_derate
  set_case_analysis 0 [get_ports test_mode]
  foreach corner {slow fast} {
    foreach clock {clk_smp clk_link hclk} {
      set values {}
      foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == true"] {
        set cell [get_cells -of_objects $pin]
        if { [get_property $cell is_memory] || [get_property $cell is_macro]
             || [string match u_clock_* [get_full_name $cell]] } {
          continue
        }
        set value [clock_arrival $pin $clock $corner]
        if { $value != "" } {
          lappend values $value
        }
      }
      if { [llength $values] == 0 } {
        puts "tree_stage: $clock $corner no register arrival"
        continue
      }
      set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      puts [format "tree_stage: %s %s %d registers, arrival %.3f to %.3f ns, mean %.3f ns" $clock $corner \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    }
  }
  unset_case_analysis [get_ports test_mode]
  read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
}
