include = ["signoff/rri_stop.limits.toml", "signoff/rri_stop.$power.toml"]
name = "rri_stop-$power"
design = "designs/rri_stop.json"

# The power variant: func (the workload run) or shift (the shift run), each
# with its own [power] table. signoff run ... -D power=shift
[vars]
power = "func"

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

# The macro's own Liberty charges 1.345 pJ a clock edge on each clock pin, about
# 6 mW a macro at 1.1 GHz, on top of macro_mw. The copy that make writes has no
# power groups, and its timing is the kit's.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = { slow = "build/rri_stop/fakeregfile_128x64.lib", typical = "build/rri_stop/fakeregfile_128x64.lib", fast = "build/rri_stop/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the rr_clk tree to the clk tree; it is open while the launching clock is low, so the bit is held past the other tree's edge in shift"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has nothing to select by test_mode: the clock muxes that choose clk or the shift phase stand at the top beside the partition's clock pins, and the clock gates and scan outputs inside take scan_en; the port stays for the partition's interface"

# CROSSINGS
# Settings (rr_clk to clk) and status (clk to rr_clk) cross in a four-phase
# handshake in u_rr_crossing.
[[crossing]]
scheme = "synchroniser"
from = ["u_rr_crossing.request", "u_rr_crossing.acknowledge"]
reason = "request and acknowledge of the settings handshake, each into a two-flop synchronizer (sync_2ff) of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_rr_crossing.settings_hold"]
to = ["u_rr_crossing.settings"]
reason = "the settings word is held in rr_clk while a request is out, and clk loads it only when the synchronized request arrives (request_sync and not acknowledge)"

[[crossing]]
scheme = "qualified"
from = ["u_rr_crossing.status_hold"]
to = ["u_rr_crossing.rr_status"]
reason = "the status word is held in clk from the request until the acknowledge falls, and rr_clk loads it only when the synchronized acknowledge arrives (request and acknowledge_sync)"

[[crossing]]
scheme = "static"
from = ["stop_id"]
reason = "strap tied to the stop's number at the top, constant while the chip runs"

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
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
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
