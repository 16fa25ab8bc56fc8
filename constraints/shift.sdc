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
