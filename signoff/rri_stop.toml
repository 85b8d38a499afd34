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
