# TDC top sign-off
include = "signoff/tdc_top.limits.toml"
design = "designs/tdc_top.json"

[files]
synth = "build/tdc_top/synth.v"
def = "build/tdc_top/final.def"
gds = "build/tdc_top/final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/tdc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after a first global placement"
