# csc_top: the top level with eight hardened slices, the base layout
include = ["signoff/csc_top.limits.toml", "signoff/csc_top_block.toml"]
design = "design.json"

[vars]
# the layout stage judged; a whole run takes the final one
stage = "final"
# the base constraints and slice
grade = ""
slice_dir = "build/csc_slice"

[files]
synth = "build/csc_top/synth.v"
def = "build/csc_top/$stage.def"
gds = "build/csc_top/$stage.gds"
