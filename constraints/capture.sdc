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
