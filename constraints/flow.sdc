set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]
source [file join $constraints ports.sdc]
source [file join $constraints interfaces.sdc]

# Synthesis takes a bound from an input without a delay as due early in the cycle, so the flow gives
# each asynchronous input a zero delay on the clock it enters; its set_max_delay still decides.
set_input_delay -clock clk_smp 0.0 [get_ports {rst_smp_n test_occ_smp test_occ_double}]
set_input_delay -clock clk_link 0.0 [get_ports {rst_link_n test_occ_link}]
set_input_delay -clock hclk 0.0 [get_ports {hresetn test_mode}]

# ahb-lite slave
set_input_delay -clock hclk -min 0.5 [get_ports ahb_h* -filter "direction == input"]
set_input_delay -clock hclk -max 10.0 [get_ports ahb_h* -filter "direction == input"]
set_output_delay -clock hclk -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay -clock hclk -max 10.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# scan; scan_en stays free so that shift paths are timed and repaired for hold
set_input_delay -clock scan_clk -min 0.5 [get_ports {scan_in* scan_en}]
set_input_delay -clock scan_clk -max 20.0 [get_ports {scan_in* scan_en}]
set_output_delay -clock scan_clk -min 0.0 [get_ports scan_out*]
set_output_delay -clock scan_clk -max 20.0 [get_ports scan_out*]

# test_mode is static; left free, it is bounded like the other asynchronous inputs
set_max_delay 8.0 -ignore_clock_latency -from [get_ports test_mode]
# test_mode, no hold check
set_false_path -hold -from [get_ports test_mode]
# The and gate at each scan_out only holds the port low outside test mode. test_mode is set before the
# shift starts, so its path to the port is cut and scan_out keeps the 20 ns output budget of the chain.
set_false_path -from [get_ports test_mode] -to [get_ports scan_out*]

# With both gates of each controller and the hclk mux open here, scan_clk and the functional clocks
# reach the same flip-flops, which they never clock together: each mode selects one of them at the
# controller's mux. Paths between them are cut both ways. Timing them had the repair chase 40 ns scan
# paths against 8 ns checks and insert 25,857 hold buffers between clocks of different insertion delay.
# Shift paths stay timed on scan_clk alone, and the shift and capture constraints check them.
set_false_path -from [get_clocks scan_clk] -to [get_clocks {clk_smp clk_link hclk}]
# the same, from the functional clocks to scan_clk
set_false_path -from [get_clocks {clk_smp clk_link hclk}] -to [get_clocks scan_clk]

# Shift drives and strobes every port on scan_clk. These delays come on top of the functional ones, so
# that the repair also sees the ports' hold checks against the scan_clk trees.
set shift_inputs [get_ports {adc_sample* link_ready ts_sync ahb_h*} -filter "direction == input"]
set_input_delay -clock scan_clk -min 0.5 -add_delay $shift_inputs
set_input_delay -clock scan_clk -max 20.0 -add_delay $shift_inputs
set shift_outputs [get_ports {adc_* link_* ahb_hreadyout ahb_hresp ahb_hrdata*} -filter "direction == output"]
set_output_delay -clock scan_clk -min 0.0 -add_delay $shift_outputs
set_output_delay -clock scan_clk -max 20.0 -add_delay $shift_outputs

source [file join $constraints crossings.sdc]
