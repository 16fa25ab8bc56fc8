set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# test mode: hclk tree on scan_clk, resets straight from their pins
set_case_analysis 1 [get_ports test_mode]
# capture: scan gates closed, the sequencers pulse the functional gates
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints ports.sdc]
source [file join $constraints interfaces.sdc]

# the ahb-lite slave and the scan ports are driven and strobed on scan_clk
set_input_delay -clock scan_clk -min 0.5 [get_ports {ahb_h* scan_in* scan_en test_mode} -filter "direction == input"]
set_input_delay -clock scan_clk -max 20.0 [get_ports {ahb_h* scan_in* scan_en test_mode} -filter "direction == input"]
set_output_delay -clock scan_clk -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out*}]
set_output_delay -clock scan_clk -max 20.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out*}]

source [file join $constraints crossings.sdc]

# Scan inputs reach only the scan data pins of the first flip-flop of each chain, which scan_en = 0
# deselects in this mode, so their paths are cut.
set_false_path -from [get_ports scan_in*]

# The scan_en synchronizer of each controller opens its scan gate. scan_clk stays low for 100 ns after
# every scan_en change and the sequencer settles well within that, so the crossing from the functional
# clock into the scan gate is bounded at the functional period, like the other crossings.
set scan_gate_sources [get_cells {u_clock_smp.u_scan_en_sync.stage[1]* u_clock_link.u_scan_en_sync.stage[1]*}]
set scan_gate_enables [get_pins {u_clock_smp.u_scan_gate.u_cell/GATE u_clock_link.u_scan_gate.u_cell/GATE}]
set_max_delay 8.0 -ignore_clock_latency -from $scan_gate_sources -to $scan_gate_enables
# scan gate enables, no hold check across the clocks
set_false_path -hold -from $scan_gate_sources -to $scan_gate_enables
