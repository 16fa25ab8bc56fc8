set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# functional mode: scan gates closed, hclk tree on hclk
set_case_analysis 0 [get_ports test_mode]
# functional mode: no shift
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints ports.sdc]
source [file join $constraints interfaces.sdc]

# ahb-lite slave
set_input_delay -clock hclk -min 0.5 [get_ports ahb_h* -filter "direction == input"]
set_input_delay -clock hclk -max 10.0 [get_ports ahb_h* -filter "direction == input"]
set_output_delay -clock hclk -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay -clock hclk -max 10.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# scan and test control
set_input_delay -clock scan_clk -min 0.5 [get_ports {scan_en test_mode}]
set_input_delay -clock scan_clk -max 20.0 [get_ports {scan_en test_mode}]
set_output_delay -clock scan_clk -min 0.0 [get_ports scan_out*]
set_output_delay -clock scan_clk -max 20.0 [get_ports scan_out*]

source [file join $constraints crossings.sdc]

# The tester holds the scan inputs outside a shift, so they get no budget in this mode. They reach
# only the scan data pins of each chain's first flip-flop, which scan_en = 0 deselects, and are
# bounded at the functional period with their hold check cut.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {clk_smp clk_link hclk}]
# scan inputs, no hold check
set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {clk_smp clk_link hclk}]
