set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# test mode: hclk tree on scan_clk, resets straight from their pins
set_case_analysis 1 [get_ports test_mode]
# capture: scan gates closed, the sequencers pulse the functional gates
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints ports.sdc]
source [file join $constraints interfaces.sdc]

# the ahb-lite slave and the test controls are driven and strobed on scan_clk
set_input_delay -clock scan_clk -min 0.5 [get_ports {ahb_h* scan_en test_mode} -filter "direction == input"]
set_input_delay -clock scan_clk -max 20.0 [get_ports {ahb_h* scan_en test_mode} -filter "direction == input"]
set_output_delay -clock scan_clk -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay -clock scan_clk -max 20.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

source [file join $constraints crossings.sdc]

# The scan ports are used only while the chains shift, so they get no budget in this mode. The scan
# inputs reach only the scan data pins of each chain's first flip-flop, which scan_en = 0 deselects.
# The last flip-flop of each chain takes its capture pulse, and the tester strobes scan_out only once
# the chains shift again. Both are bounded at the functional period with their hold checks cut.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {clk_smp clk_link scan_clk}]
# scan inputs, no hold check
set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {clk_smp clk_link scan_clk}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_smp clk_link scan_clk}] -to [get_ports scan_out*]
# chain ends, no hold check
set_false_path -hold -from [get_clocks {clk_smp clk_link scan_clk}] -to [get_ports scan_out*]
