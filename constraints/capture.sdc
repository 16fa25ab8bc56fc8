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
# deselects in this mode. They cross from scan_clk like the other crossings, so they are bounded at
# the scan_clk period, which is what a shift gives them, and their hold check is cut.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {clk_smp clk_link}]
# scan inputs, no hold check across the clocks
set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {clk_smp clk_link}]

# The last flip-flop of each chain takes its capture pulse from its functional clock, and the tester
# strobes scan_out on scan_clk only once the chains shift again, so these paths are bounded at the
# scan_clk period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {clk_smp clk_link}] -to [get_ports scan_out*]
# chain ends, no hold check across the clocks
set_false_path -hold -from [get_clocks {clk_smp clk_link}] -to [get_ports scan_out*]
