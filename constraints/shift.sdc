set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# test mode: hclk tree on scan_clk, resets straight from their pins
set_case_analysis 1 [get_ports test_mode]
# the chains shift
set_case_analysis 1 [get_ports scan_en]
# The capture sequencers hold the functional gates closed while scan_en is high, but that comes from
# a register, so it is stated here; every scanned flip-flop is then clocked by scan_clk alone.
set_case_analysis 0 [get_pins u_clock_smp.u_functional_gate.u_cell/GATE]
# the link domain's functional gate, closed in shift as above
set_case_analysis 0 [get_pins u_clock_link.u_functional_gate.u_cell/GATE]

source [file join $constraints ports.sdc]

# every other port is driven and strobed on scan_clk, and scan_clk clocks all three trees as one
# domain, so the crossings of the other modes are ordinary paths here
set clocked_inputs [get_ports {adc_sample* link_ready ts_sync ahb_h* scan_in* scan_en test_mode} -filter "direction == input"]
set_input_delay -clock scan_clk -min 0.5 $clocked_inputs
set_input_delay -clock scan_clk -max 20.0 $clocked_inputs
set_output_delay -clock scan_clk -min 0.0 [all_outputs]
set_output_delay -clock scan_clk -max 20.0 [all_outputs]

# The scan_en synchronizer of each controller opens its scan gate. scan_clk stays low for 100 ns after
# every scan_en change and the sequencer settles well within that, so the crossing from the functional
# clock into the scan gate is bounded at the functional period, like the other crossings.
set scan_gate_sources [get_cells {u_clock_smp.u_scan_en_sync.stage[1]* u_clock_link.u_scan_en_sync.stage[1]*}]
set scan_gate_enables [get_pins {u_clock_smp.u_scan_gate.u_cell/GATE u_clock_link.u_scan_gate.u_cell/GATE}]
set_max_delay 8.0 -ignore_clock_latency -from $scan_gate_sources -to $scan_gate_enables
# scan gate enables, no hold check across the clocks
set_false_path -hold -from $scan_gate_sources -to $scan_gate_enables

# With scan_en high the functional data pins are deselected, so the crossings keep the bounds and the
# cut hold checks of the functional mode. Their first stages would otherwise be held to scan_clk hold.
source [file join $constraints crossings.sdc]
