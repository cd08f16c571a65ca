# csc_slice: the hardened partition
include = "signoff/csc_slice.limits.toml"
design = "designs/csc_slice.json"

[vars]
# the layout stage judged; a whole run takes the final one
stage = "final"

[files]
synth = "build/csc_slice/synth.v"
def = "build/csc_slice/$stage.def"
gds = "build/csc_slice/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/csc_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/csc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csc_slice.sdc"]

# Port budgets from the top's spine paths (see the constraints' derivation)
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "fb_*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.7]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.7]

[[timing.port]]
name = "bist_fail_*"
output_ns = [0.0, 0.7]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# SRAM power as the specification assumes it: on the workload the Liberty view gives each 128x64 about
# 2.84 mW, so 0.16 mW brings it to the assumed 3 mW. A 256x32 keeps its Liberty figure (2.83 mW), which is
# above the assumed 2 mW and so the safer bound.
[power]
macro_mw.fakeram7_128x64 = 0.16

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
