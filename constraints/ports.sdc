# The timing views for the parent level are written without the driver, since the parent times its
# own. With it, the views would count the driver's delay into every arc.
if { ![info exists ::timing_view] || !$::timing_view } {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]
set_load 0.020 [get_ports adc_*]

# The resets and the capture selects are asynchronous to every clock, so only their delay to the
# first register is bounded, and hold is cut.
set asynchronous_inputs [get_ports {rst_smp_n rst_link_n hresetn test_occ_*}]
set_max_delay 8.0 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
