# csc_top after the metal change of release 1.1: revision 0x02 and BIST_STATUS[3] (log_overflow)
# The design is the patched copy that make writes into build/eco (sources, model, bench and documents), and its
# synthesis is what equivalence compares with. The layout is the ECO stage's result on the base's routed top,
# which the frozen check compares with.
include = ["signoff/csc_top.limits.toml", "signoff/csc_top_block.toml"]
name = "csc_top_eco"
design = "build/eco/design.json"

[vars]
# the layout stage judged; a whole run takes the final one
stage = "final"
# the base constraints and slice
grade = ""
slice_dir = "build/csc_slice"

[files]
synth = "build/eco/synth/synth.v"
def = "build/csc_top_eco/$stage.def"
gds = "build/csc_top_eco/$stage.gds"

# A metal-only change: the base's cells, places, pins, outline and clock tree stay. Only the connections of
# spare cells, the revision's loads and the new logic's nets change.
[frozen]
start = "build/csc_top/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 is made in metal on the base layers of the 1.1 base"

# no cell added, moved or removed, and no net rerouted beyond those the change touches
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 25 nets that eco/csc_top.changes touches (the stage lists them in touched_nets.txt)
[[goal]]
figure = "nets_rerouted"
max = 25
