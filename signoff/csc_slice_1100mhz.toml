# csc_slice, 1.1 GHz speed grade: the partition of release 1.1's patched copy, laid out at a core clock of 909 ps
# The design description is written by make grade-tree. The patch leaves the slice's RTL as it is, so the
# synthesis is the base's.
include = "signoff/csc_slice_1100mhz.limits.toml"
design = "build/1100mhz/csc_slice.json"

[vars]
# the layout stage judged; a whole run takes the final one
stage = "final"

[files]
synth = "build/csc_slice/synth.v"
def = "build/1100mhz/csc_slice/$stage.def"
gds = "build/1100mhz/csc_slice/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/csc_slice_1100mhz.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/csc_slice_1100mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csc_slice_1100mhz.sdc"]

# Port budgets from the top's spine paths, scaled with the period (see the constraints' derivation)
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.364]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.364]

[[timing.port]]
name = "fb_*"
output_ns = [0.0, 0.364]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.636]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.636]

[[timing.port]]
name = "bist_fail_*"
output_ns = [0.0, 0.636]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.636]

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

# SRAM power as the specification assumes it for the grade, 3.3 mW a 128x64 and 2.2 mW a 256x32: on the workload
# at 909 ps the Liberty view gives each 128x64 3.107 mW (2.840 mW at 1.0 GHz; the leakage, 0.129 mW, does not
# scale), so 0.20 mW brings it to 3.3 mW. A 256x32 keeps its Liberty figure (3.099 mW), which is above the
# assumed 2.2 mW and so the safer bound.
[power]
macro_mw.fakeram7_128x64 = 0.20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
