# csc_top: the top level with eight hardened slices
include = "signoff/csc_top.limits.toml"
design = "design.json"

[vars]
# the layout stage judged; a whole run takes the final one
stage = "final"

[files]
synth = "build/csc_top/synth.v"
def = "build/csc_top/$stage.def"
gds = "build/csc_top/$stage.gds"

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

# The block is fed from bumps on M9: every strap crossing under a pad of its net is a feed point.
[power]
# feed points begin: written by flow/bump_feeds.py, do not edit
# feed points end

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Clock-domain crossings of the register handshake and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_regs.acknowledge", "u_regs.armed"]
reason = "four-phase request and acknowledge between hclk and clk, and the core's armed state back to the slave"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_address", "u_ahb.hold_write", "u_ahb.hold_wdata"]
reason = "holding registers loaded with the request and taken after the request's synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_ahb.ahb_hrdata"]
reason = "read word loaded with the acknowledge and taken after the acknowledge's synchroniser"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "fabric reset, asserted at any time and released through its own synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, released through its synchroniser in clk and setting the core-reset flag in hclk"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "the tester holds the scan inputs outside shift mode, and the chains move only in shift"
