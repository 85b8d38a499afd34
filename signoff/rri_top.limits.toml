kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
name = ["test_clk"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.027]
modes = ["shift"]

[[timing.clock]]
name = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]
modes = ["shift"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
modes = ["shift"]

[[timing.port]]
name = ["slice*"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
modes = ["func", "shift", "capture", "bist"]

[[timing.port]]
name = ["d2d*"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
load_ff = 20
modes = ["func", "shift", "capture", "bist"]

[[timing.port]]
name = ["rr_in_*", "rr_out_*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
modes = ["func", "shift", "capture", "bist"]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
modes = ["func", "shift", "capture", "bist"]

[[goal]]
figure = "bench_egress_replies_per_kcycle"
min = 7600

# Outline at RTL freeze: about 4:1 around the four partitions in a row.
[[goal]]
figure = "die_area_um2"
max = 232100
