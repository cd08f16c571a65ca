# csc_slice, 1.1 GHz speed grade: the partition's limits from the specification

kind = "block"
kit = "asap7"

# planned size: a ceiling at twice the estimate of 24,000 cells
cells = 48000

[limits]
# 3% static drop shared between the levels: 1% in the slice, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]

# core clock of the 1.1 GHz speed grade, at speed in functional and memory BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the outline of the 1.0 GHz grade, so that this grade takes the same place on the chip:
# the slice's cells and SRAMs at 54% utilization
[[goal]]
figure = "die_area_um2"
min = 12150
max = 12400
