kind = "block"
kit = "asap7"
cells = 144000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]
modes = ["func", "capture", "bist"]

[[timing.clock]]
name = ["rr_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
modes = ["func", "capture", "bist"]

[[timing.clock]]
name = ["clk", "rr_clk"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]
modes = ["shift"]

# Outline at RTL freeze: 1.5:1 at 62% utilization of the frozen netlist's cells and macros.
[[goal]]
figure = "die_area_um2"
max = 32400
