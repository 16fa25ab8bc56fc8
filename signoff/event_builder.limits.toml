# event_builder: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

# clocks
[[timing.clock]]
name = ["clk_smp"]
modes = ["func", "shift", "capture"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk_link"]
modes = ["func", "shift", "capture"]
period_ns = 7.999
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.24]

# south edge: adc samples in, trigger strobes and offset codes out
[[timing.port]]
name = ["adc_*"]
modes = ["func", "capture"]
input_ns = [0.5, 5.2]
output_ns = [0.0, 5.2]
against = "pin"
load_ff = 20

# east edge: link transmitter
[[timing.port]]
name = ["link_*"]
modes = ["func", "capture"]
input_ns = [0.5, 3.6]
output_ns = [0.0, 3.6]
against = "pin"

# north edge: timestamp sync
[[timing.port]]
name = ["ts_*"]
modes = ["func", "capture"]
input_ns = [0.5, 3.2]
against = "pin"

# north edge: ahb-lite slave
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.5, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# north edge: scan and test control
[[timing.port]]
name = ["scan_*", "test_*"]
input_ns = [0.5, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

# test modes: every other port is driven and strobed on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.5, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_link_mrecords_per_s"
min = 31.0

# the merge drains one record every two link cycles, 62.5 M records/s at 125 MHz, also when every
# event holds one record; the margin covers the clock's 100 ppm and the window end's carry pass-over
[[goal]]
figure = "bench_merge_mrecords_per_s"
min = 62.4

# outline frozen with the rtl: a 2:1 core at 62% of the placed area of cells and macros
# (3,891,520 um2), which with the flow's margins gives a die of 3562.26 x 1794.21 um
[[goal]]
figure = "die_area_um2"
min = 6360000
max = 6425000
