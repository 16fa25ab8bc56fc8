# Each crossing between clk_smp, clk_link and hclk is bounded at the faster clock's period, named by
# its start and end registers, and its hold check is cut. clk_link (7.999 ns) is the faster of the
# two fast clocks, so crossings that touch it take 7.999 ns and those between clk_smp and hclk 8.0 ns.

# fifo write pointer, gray count to clk_link
set_max_delay 7.999 -ignore_clock_latency -from [get_cells *.u_write_pointer_sync.gray_source*] -to [get_pins {*.u_write_pointer_sync.u_sync.stage[0]*/D}]
# fifo write pointer, no hold check across the clocks
set_false_path -hold -from [get_cells *.u_write_pointer_sync.gray_source*] -to [get_pins {*.u_write_pointer_sync.u_sync.stage[0]*/D}]

# watermark, gray count to clk_link
set_max_delay 7.999 -ignore_clock_latency -from [get_cells *.u_watermark_sync.gray_source*] -to [get_pins {*.u_watermark_sync.u_sync.stage[0]*/D}]
# watermark, no hold check across the clocks
set_false_path -hold -from [get_cells *.u_watermark_sync.gray_source*] -to [get_pins {*.u_watermark_sync.u_sync.stage[0]*/D}]

# fifo read pointer, gray count to clk_smp
set_max_delay 7.999 -ignore_clock_latency -from [get_cells *.u_read_pointer_sync.gray_source*] -to [get_pins {*.u_read_pointer_sync.u_sync.stage[0]*/D}]
# fifo read pointer, no hold check across the clocks
set_false_path -hold -from [get_cells *.u_read_pointer_sync.gray_source*] -to [get_pins {*.u_read_pointer_sync.u_sync.stage[0]*/D}]

# ready indicators into clk_smp
set_max_delay 7.999 -ignore_clock_latency -from [get_cells u_reset_link.ready*] -to [get_pins {u_ready_link_on_smp.u_sync.stage[0]*/D}]
# ready indicator of clk_link, no hold check across the clocks
set_false_path -hold -from [get_cells u_reset_link.ready*] -to [get_pins {u_ready_link_on_smp.u_sync.stage[0]*/D}]
# ready indicator of hclk
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_reset_hclk.ready*] -to [get_pins {u_ready_hclk_on_smp.u_sync.stage[0]*/D}]
# ready indicator of hclk, no hold check across the clocks
set_false_path -hold -from [get_cells u_reset_hclk.ready*] -to [get_pins {u_ready_hclk_on_smp.u_sync.stage[0]*/D}]

# ready indicators into clk_link
set_max_delay 7.999 -ignore_clock_latency -from [get_cells u_reset_smp.ready*] -to [get_pins {u_ready_smp_on_link.u_sync.stage[0]*/D}]
# ready indicator of clk_smp, no hold check across the clocks
set_false_path -hold -from [get_cells u_reset_smp.ready*] -to [get_pins {u_ready_smp_on_link.u_sync.stage[0]*/D}]
# ready indicator of hclk
set_max_delay 7.999 -ignore_clock_latency -from [get_cells u_reset_hclk.ready*] -to [get_pins {u_ready_hclk_on_link.u_sync.stage[0]*/D}]
# ready indicator of hclk, no hold check across the clocks
set_false_path -hold -from [get_cells u_reset_hclk.ready*] -to [get_pins {u_ready_hclk_on_link.u_sync.stage[0]*/D}]

# ready indicators into hclk
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_reset_smp.ready*] -to [get_pins {u_ready_smp_on_hclk.u_sync.stage[0]*/D}]
# ready indicator of clk_smp, no hold check across the clocks
set_false_path -hold -from [get_cells u_reset_smp.ready*] -to [get_pins {u_ready_smp_on_hclk.u_sync.stage[0]*/D}]
# ready indicator of clk_link
set_max_delay 7.999 -ignore_clock_latency -from [get_cells u_reset_link.ready*] -to [get_pins {u_ready_link_on_hclk.u_sync.stage[0]*/D}]
# ready indicator of clk_link, no hold check across the clocks
set_false_path -hold -from [get_cells u_reset_link.ready*] -to [get_pins {u_ready_link_on_hclk.u_sync.stage[0]*/D}]

# flush request to clk_link
set_max_delay 7.999 -ignore_clock_latency -from [get_cells u_timestamp.flush_request*] -to [get_pins {u_flush_request_sync.stage[0]*/D}]
# flush request, no hold check across the clocks
set_false_path -hold -from [get_cells u_timestamp.flush_request*] -to [get_pins {u_flush_request_sync.stage[0]*/D}]
# flush request to the time-marker source's kept state in clk_link
set_max_delay 7.999 -ignore_clock_latency -from [get_cells u_timestamp.flush_request*] -to [get_pins {u_flush_marker_sync.stage[0]*/D}]
# flush request to the kept state, no hold check across the clocks
set_false_path -hold -from [get_cells u_timestamp.flush_request*] -to [get_pins {u_flush_marker_sync.stage[0]*/D}]

# flush acknowledge to clk_smp
set_max_delay 7.999 -ignore_clock_latency -from [get_cells u_event_assembly.*flush_acknowledge*] -to [get_pins {u_flush_acknowledge_sync.stage[0]*/D}]
# flush acknowledge, no hold check across the clocks
set_false_path -hold -from [get_cells u_event_assembly.*flush_acknowledge*] -to [get_pins {u_flush_acknowledge_sync.stage[0]*/D}]

# sample settings: toggle request from hclk
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_sample_config.request*] -to [get_pins {u_sample_config.u_request_sync.stage[0]*/D}]
# sample settings request, no hold check across the clocks
set_false_path -hold -from [get_cells u_sample_config.request*] -to [get_pins {u_sample_config.u_request_sync.stage[0]*/D}]
# sample settings: acknowledge back to hclk
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_sample_config.acknowledge*] -to [get_pins {u_sample_config.u_acknowledge_sync.stage[0]*/D}]
# sample settings acknowledge, no hold check across the clocks
set_false_path -hold -from [get_cells u_sample_config.acknowledge*] -to [get_pins {u_sample_config.u_acknowledge_sync.stage[0]*/D}]
# sample settings: held stable in hclk while the shadow registers load
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_ahb_regs.ts_preset* u_ahb_regs.channel_settings*}] -to [get_pins u_sample_config.shadow*/D]
# sample settings, no hold check across the clocks
set_false_path -hold -from [get_cells {u_ahb_regs.ts_preset* u_ahb_regs.channel_settings*}] -to [get_pins u_sample_config.shadow*/D]

# builder settings: toggle request from hclk
set_max_delay 7.999 -ignore_clock_latency -from [get_cells u_link_config.request*] -to [get_pins {u_link_config.u_request_sync.stage[0]*/D}]
# builder settings request, no hold check across the clocks
set_false_path -hold -from [get_cells u_link_config.request*] -to [get_pins {u_link_config.u_request_sync.stage[0]*/D}]
# builder settings: acknowledge back to hclk
set_max_delay 7.999 -ignore_clock_latency -from [get_cells u_link_config.acknowledge*] -to [get_pins {u_link_config.u_acknowledge_sync.stage[0]*/D}]
# builder settings acknowledge, no hold check across the clocks
set_false_path -hold -from [get_cells u_link_config.acknowledge*] -to [get_pins {u_link_config.u_acknowledge_sync.stage[0]*/D}]
# builder settings: held stable in hclk while the shadow registers load
set_max_delay 7.999 -ignore_clock_latency -from [get_cells {u_ahb_regs.builder_settings* u_ahb_regs.required_mask* u_ahb_regs.veto_mask*}] -to [get_pins u_link_config.shadow*/D]
# builder settings, no hold check across the clocks
set_false_path -hold -from [get_cells {u_ahb_regs.builder_settings* u_ahb_regs.required_mask* u_ahb_regs.veto_mask*}] -to [get_pins u_link_config.shadow*/D]

# sample counters: toggle request from hclk
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_sample_status.request*] -to [get_pins {u_sample_status.u_request_sync.stage[0]*/D}]
# sample counters request, no hold check across the clocks
set_false_path -hold -from [get_cells u_sample_status.request*] -to [get_pins {u_sample_status.u_request_sync.stage[0]*/D}]
# sample counters: acknowledge back to hclk
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_sample_status.acknowledge*] -to [get_pins {u_sample_status.u_acknowledge_sync.stage[0]*/D}]
# sample counters acknowledge, no hold check across the clocks
set_false_path -hold -from [get_cells u_sample_status.acknowledge*] -to [get_pins {u_sample_status.u_acknowledge_sync.stage[0]*/D}]
# sample counters: hold registers stable while hclk copies them
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_sample_status.hold*] -to [get_pins u_sample_status.copy*/D]
# sample counters, no hold check across the clocks
set_false_path -hold -from [get_cells u_sample_status.hold*] -to [get_pins u_sample_status.copy*/D]

# builder counters: toggle request from hclk
set_max_delay 7.999 -ignore_clock_latency -from [get_cells u_link_status.request*] -to [get_pins {u_link_status.u_request_sync.stage[0]*/D}]
# builder counters request, no hold check across the clocks
set_false_path -hold -from [get_cells u_link_status.request*] -to [get_pins {u_link_status.u_request_sync.stage[0]*/D}]
# builder counters: acknowledge back to hclk
set_max_delay 7.999 -ignore_clock_latency -from [get_cells u_link_status.acknowledge*] -to [get_pins {u_link_status.u_acknowledge_sync.stage[0]*/D}]
# builder counters acknowledge, no hold check across the clocks
set_false_path -hold -from [get_cells u_link_status.acknowledge*] -to [get_pins {u_link_status.u_acknowledge_sync.stage[0]*/D}]
# builder counters: hold registers stable while hclk copies them
set_max_delay 7.999 -ignore_clock_latency -from [get_cells u_link_status.hold*] -to [get_pins u_link_status.copy*/D]
# builder counters, no hold check across the clocks
set_false_path -hold -from [get_cells u_link_status.hold*] -to [get_pins u_link_status.copy*/D]
