include = "signoff/rri_top.limits.toml"
design = "design.json"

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

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "rri_stop"
lef = "build/rri_stop/rri_stop.lef"
gds = "build/rri_stop/final.gds"
lib = { slow = "build/rri_stop/rri_stop_SS.lib", typical = "build/rri_stop/rri_stop_TT.lib", fast = "build/rri_stop/rri_stop_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
