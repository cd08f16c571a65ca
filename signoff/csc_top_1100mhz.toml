# csc_top, 1.1 GHz speed grade: the top of release 1.1's patched copy with eight grade slices, laid out at a
# core clock of 909 ps. The design description is written by make grade-tree, and the synthesis is the patched
# copy's.
include = ["signoff/csc_top_1100mhz.limits.toml", "signoff/csc_top_block.toml"]
design = "build/1100mhz/design.json"

[vars]
# the layout stage judged; a whole run takes the final one
stage = "final"
# the grade's constraints and slice
grade = "_1100mhz"
slice_dir = "build/1100mhz/csc_slice"

[files]
synth = "build/eco/synth/synth.v"
def = "build/1100mhz/csc_top/$stage.def"
gds = "build/1100mhz/csc_top/$stage.gds"
