include = ["signoff/rri_top.limits.toml", "signoff/rri_top-$variant.toml", "build/rri_top/power_sources.toml",
  "build/rri_top/partition_power-$variant.toml"]
name = "rri_top-$variant"
design = "design.json"

# Power variants: func (the default) and shift, chosen with -D variant=shift.
[vars]
variant = "func"

[files]
synth = "build/rri_top/synth.v"
def = "build/rri_top/final.def"
gds = "build/rri_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rri_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rri_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rri_top.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rri_top.bist.sdc"]

# The register file's own Liberty carries about 6 mW of clock-pin energy at
# 1.1 GHz, which sign-off would add to macro_mw. Power and drop, at the typical
# corner, read a copy without its power groups, built by make, with the timing
# unchanged.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = { typical = "build/rri_top/fakeregfile_128x64.lib" }

[[macro]]
name = "rri_stop"
lef = "build/rri_stop/rri_stop.lef"
gds = "build/rri_stop/final.gds"
lib = { slow = "build/rri_stop/rri_stop_SS.lib", typical = "build/rri_stop/rri_stop_TT.lib", fast = "build/rri_stop/rri_stop_FF.lib" }
report = "build/signoff/rri_stop/report.json"

[[inserted]]
hold = { scan_en = 0, "rri_stop/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; each partition's scan inputs then follow the top flops of its phase group instead of the scan ports, and are read only while scan_en is high"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_clk.u_sync.q", "u_reset_sync_clk.u_sync.stage1"]
reason = "asynchronous reset input, taken into clk by its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rr_rst_n"]
to = ["u_reset_sync_rr_clk.u_sync.q", "u_reset_sync_rr_clk.u_sync.stage1"]
reason = "asynchronous reset input, taken into rr_clk by its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rr_crossing.acknowledge", "u_rr_crossing.request"]
reason = "four-phase handshake of the top node's settings and status, each side through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_rr_crossing.status_hold"]
to = ["u_rr_crossing.rr_status"]
reason = "status word held in the clk domain for a whole handshake round and loaded into rr_clk only after the synchronized acknowledge"
