kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_adc*"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.334]

[[timing.clock]]
name = "clk_svo"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "adc*_data*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "svo_band*"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "wbus_in*"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "wbus_out*"
modes = ["func"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "det*"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_track_msps"
min = 90.0

# Outline at RTL freeze: four 52% partitions, channels of at most 40 um
[[goal]]
figure = "die_area_um2"
max = 10150000
