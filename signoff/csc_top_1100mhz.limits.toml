# csc_top, 1.1 GHz speed grade: the top level's limits from the specification

kind = "block"
kit = "asap7"

# planned size of the top's own logic: a ceiling at twice the estimate of 14,000 cells
cells = 28000

[limits]
# 3% static drop shared between the levels: 2% at the top, 1% in the slice
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]

# core clock of the 1.1 GHz speed grade, at speed in functional and memory BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# fabric clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

# scan shift on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# CPR data in, driven from the CPR's last combinational stage
# slip feedback out, used by the CPR in the same cycle
# both keep their share of the period: 65% of 0.909 ns
[[timing.port]]
name = "cpr_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.591]
output_ns = [0.0, 0.591]

# FEC data out, 45% of the period
[[timing.port]]
name = "fec_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.409]

# AHB-Lite on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# scan shift: every port at the tester's timing
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained FEC throughput: 8 slices of 8 symbols a cycle, full-rate input
[[goal]]
figure = "bench_symbols_per_cycle"
min = 64.0

# CPR port to FEC port
[[goal]]
figure = "bench_latency_cycles"
max = 272

# the outline of the 1.0 GHz grade, so that this grade takes the same place on the chip:
# eight slices at 54% around the spine, with the strips and channels
[[goal]]
figure = "die_area_um2"
max = 172500
