include = "signoff/rri_stop.limits.toml"
design = "designs/rri_stop.json"

[files]
synth = "build/rri_stop/synth.v"
def = "build/rri_stop/final.def"
gds = "build/rri_stop/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rri_stop.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rri_stop.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rri_stop.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rri_stop.bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# PORT BUDGETS
# The partition's share of each boundary path, derived in the specification,
# section Timing budgets; flat timing across the hierarchy proves the sum.
[[timing.port]]
name = ["slice*"]
input_ns = [0.0, 0.434]
output_ns = [0.0, 0.434]
modes = ["func", "shift", "capture", "bist"]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "rst_n", "test_mode", "scan_en", "mbist_*"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
modes = ["func", "shift", "capture", "bist"]

[[timing.port]]
name = ["rr_in_*", "rr_out_*", "rr_rst_n"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
modes = ["func", "shift", "capture", "bist"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
modes = ["shift"]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
modes = ["func", "shift", "capture", "bist"]
