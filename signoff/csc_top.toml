# csc_top: the top level with eight hardened slices
include = "signoff/csc_top.limits.toml"
design = "design.json"

[files]
synth = "build/csc_top/synth.v"
def = "build/csc_top/final.def"
gds = "build/csc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csc_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/csc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csc_top.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "csc_slice"
lef = "build/csc_slice/csc_slice.lef"
gds = "build/csc_slice/final.gds"
lib = { slow = "build/csc_slice/csc_slice_slow.lib", fast = "build/csc_slice/csc_slice_fast.lib", typical = "build/csc_slice/csc_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
