# The timing views for the parent level are written without the driver, since the parent times its
# own. With it, the views would count the driver's delay into every arc.
if { ![info exists ::timing_view] || !$::timing_view } {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]
set_load 0.020 [get_ports adc_*]

# The resets and the capture selects are asynchronous to every clock, so only their delay to the
# first register is bounded, and hold is cut. In the test modes the resets bypass their synchronizers,
# and rst_smp_n also reaches the event buffer SRAM's address, data and enable pins through the write
# port's reset gating; the tester holds every reset static through shift and capture.
set asynchronous_inputs [get_ports {rst_smp_n rst_link_n hresetn test_occ_*}]
set_max_delay 8.0 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
