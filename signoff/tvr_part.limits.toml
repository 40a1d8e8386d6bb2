kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.334]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]


# Outline at RTL freeze: 52% utilization of the routed partition
[[goal]]
figure = "die_area_um2"
max = 1680000
