# csc_slice: the hardened partition
include = "signoff/csc_slice.limits.toml"
design = "designs/csc_slice.json"

[files]
synth = "build/csc_slice/synth.v"
def = "build/csc_slice/final.def"
gds = "build/csc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csc_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/csc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csc_slice.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
