create_clock -name clk_smp -period 8.000 [get_ports clk_smp]
create_clock -name clk_link -period 7.999 [get_ports clk_link]
create_clock -name hclk -period 20.000 [get_ports hclk]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
