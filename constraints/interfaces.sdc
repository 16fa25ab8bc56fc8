# sample interface
set_input_delay -clock clk_smp -min 0.5 [get_ports adc_sample*]
set_input_delay -clock clk_smp -max 5.2 [get_ports adc_sample*]
set_output_delay -clock clk_smp -min 0.0 [get_ports {adc_trigger* adc_offset*}]
set_output_delay -clock clk_smp -max 5.2 [get_ports {adc_trigger* adc_offset*}]

# timestamp sync
set_input_delay -clock clk_smp -min 0.5 [get_ports ts_sync]
set_input_delay -clock clk_smp -max 3.2 [get_ports ts_sync]

# link transmitter
set_input_delay -clock clk_link -min 0.5 [get_ports link_ready]
set_input_delay -clock clk_link -max 3.6 [get_ports link_ready]
set_output_delay -clock clk_link -min 0.0 [get_ports {link_data* link_kchar}]
set_output_delay -clock clk_link -max 3.6 [get_ports {link_data* link_kchar}]
