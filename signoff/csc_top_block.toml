# csc_top: what the base layout, the metal change (csc_top_eco.toml) and the 1.1 GHz speed grade
# (csc_top_1100mhz.toml) judge alike: modes, macros, supply feed points, inserted test logic, allowed structures
# and crossings. Each including configuration names its constraints ($grade) and its slice's layout ($slice_dir).
[[mode]]
name = "func"
sdc = ["constraints/csc_top$grade.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/csc_top$grade.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csc_top$grade.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "csc_slice"
lef = "$slice_dir/csc_slice.lef"
gds = "$slice_dir/final.gds"
lib = { slow = "$slice_dir/csc_slice_slow.lib", fast = "$slice_dir/csc_slice_fast.lib", typical = "$slice_dir/csc_slice_typical.lib" }

# The block is fed from bumps on M9: every strap crossing under a pad of its net is a feed point.
[power]
# feed points begin: written by flow/bump_feeds.py, do not edit
# 195 bumps of 16 um on a 40 um pitch a rail, first VDD bump at (20, 20) um
sources.VDD = [
  ["M9", 14.000, 20.000],
  ["M9", 22.000, 20.000],
  ["M9", 54.000, 20.000],
  ["M9", 62.000, 20.000],
  ["M9", 94.000, 20.000],
  ["M9", 102.000, 20.000],
  ["M9", 134.000, 20.000],
  ["M9", 142.000, 20.000],
  ["M9", 174.000, 20.000],
  ["M9", 182.000, 20.000],
  ["M9", 14.000, 60.000],
  ["M9", 22.000, 60.000],
  ["M9", 54.000, 60.000],
  ["M9", 62.000, 60.000],
  ["M9", 94.000, 60.000],
  ["M9", 102.000, 60.000],
  ["M9", 134.000, 60.000],
  ["M9", 142.000, 60.000],
  ["M9", 174.000, 60.000],
  ["M9", 182.000, 60.000],
  ["M9", 14.000, 100.000],
  ["M9", 22.000, 100.000],
  ["M9", 54.000, 100.000],
  ["M9", 62.000, 100.000],
  ["M9", 94.000, 100.000],
  ["M9", 102.000, 100.000],
  ["M9", 134.000, 100.000],
  ["M9", 142.000, 100.000],
  ["M9", 174.000, 100.000],
  ["M9", 182.000, 100.000],
  ["M9", 14.000, 140.000],
  ["M9", 22.000, 140.000],
  ["M9", 54.000, 140.000],
  ["M9", 62.000, 140.000],
  ["M9", 94.000, 140.000],
  ["M9", 102.000, 140.000],
  ["M9", 134.000, 140.000],
  ["M9", 142.000, 140.000],
  ["M9", 174.000, 140.000],
  ["M9", 182.000, 140.000],
  ["M9", 14.000, 180.000],
  ["M9", 22.000, 180.000],
  ["M9", 54.000, 180.000],
  ["M9", 62.000, 180.000],
  ["M9", 94.000, 180.000],
  ["M9", 102.000, 180.000],
  ["M9", 134.000, 180.000],
  ["M9", 142.000, 180.000],
  ["M9", 174.000, 180.000],
  ["M9", 182.000, 180.000],
  ["M9", 14.000, 220.000],
  ["M9", 22.000, 220.000],
  ["M9", 54.000, 220.000],
  ["M9", 62.000, 220.000],
  ["M9", 94.000, 220.000],
  ["M9", 102.000, 220.000],
  ["M9", 134.000, 220.000],
  ["M9", 142.000, 220.000],
  ["M9", 174.000, 220.000],
  ["M9", 182.000, 220.000],
  ["M9", 14.000, 260.000],
  ["M9", 22.000, 260.000],
  ["M9", 54.000, 260.000],
  ["M9", 62.000, 260.000],
  ["M9", 94.000, 260.000],
  ["M9", 102.000, 260.000],
  ["M9", 134.000, 260.000],
  ["M9", 142.000, 260.000],
  ["M9", 174.000, 260.000],
  ["M9", 182.000, 260.000],
  ["M9", 14.000, 300.000],
  ["M9", 22.000, 300.000],
  ["M9", 54.000, 300.000],
  ["M9", 62.000, 300.000],
  ["M9", 94.000, 300.000],
  ["M9", 102.000, 300.000],
  ["M9", 134.000, 300.000],
  ["M9", 142.000, 300.000],
  ["M9", 174.000, 300.000],
  ["M9", 182.000, 300.000],
  ["M9", 14.000, 340.000],
  ["M9", 22.000, 340.000],
  ["M9", 54.000, 340.000],
  ["M9", 62.000, 340.000],
  ["M9", 94.000, 340.000],
  ["M9", 102.000, 340.000],
  ["M9", 134.000, 340.000],
  ["M9", 142.000, 340.000],
  ["M9", 174.000, 340.000],
  ["M9", 182.000, 340.000],
  ["M9", 14.000, 380.000],
  ["M9", 22.000, 380.000],
  ["M9", 54.000, 380.000],
  ["M9", 62.000, 380.000],
  ["M9", 94.000, 380.000],
  ["M9", 102.000, 380.000],
  ["M9", 134.000, 380.000],
  ["M9", 142.000, 380.000],
  ["M9", 174.000, 380.000],
  ["M9", 182.000, 380.000],
  ["M9", 14.000, 420.000],
  ["M9", 22.000, 420.000],
  ["M9", 54.000, 420.000],
  ["M9", 62.000, 420.000],
  ["M9", 94.000, 420.000],
  ["M9", 102.000, 420.000],
  ["M9", 134.000, 420.000],
  ["M9", 142.000, 420.000],
  ["M9", 174.000, 420.000],
  ["M9", 182.000, 420.000],
  ["M9", 14.000, 460.000],
  ["M9", 22.000, 460.000],
  ["M9", 54.000, 460.000],
  ["M9", 62.000, 460.000],
  ["M9", 94.000, 460.000],
  ["M9", 102.000, 460.000],
  ["M9", 134.000, 460.000],
  ["M9", 142.000, 460.000],
  ["M9", 174.000, 460.000],
  ["M9", 182.000, 460.000],
  ["M9", 14.000, 500.000],
  ["M9", 22.000, 500.000],
  ["M9", 54.000, 500.000],
  ["M9", 62.000, 500.000],
  ["M9", 94.000, 500.000],
  ["M9", 102.000, 500.000],
  ["M9", 134.000, 500.000],
  ["M9", 142.000, 500.000],
  ["M9", 174.000, 500.000],
  ["M9", 182.000, 500.000],
  ["M9", 14.000, 540.000],
  ["M9", 22.000, 540.000],
  ["M9", 54.000, 540.000],
  ["M9", 62.000, 540.000],
  ["M9", 94.000, 540.000],
  ["M9", 102.000, 540.000],
  ["M9", 134.000, 540.000],
  ["M9", 142.000, 540.000],
  ["M9", 174.000, 540.000],
  ["M9", 182.000, 540.000],
  ["M9", 14.000, 580.000],
  ["M9", 22.000, 580.000],
  ["M9", 54.000, 580.000],
  ["M9", 62.000, 580.000],
  ["M9", 94.000, 580.000],
  ["M9", 102.000, 580.000],
  ["M9", 134.000, 580.000],
  ["M9", 142.000, 580.000],
  ["M9", 174.000, 580.000],
  ["M9", 182.000, 580.000],
  ["M9", 14.000, 620.000],
  ["M9", 22.000, 620.000],
  ["M9", 54.000, 620.000],
  ["M9", 62.000, 620.000],
  ["M9", 94.000, 620.000],
  ["M9", 102.000, 620.000],
  ["M9", 134.000, 620.000],
  ["M9", 142.000, 620.000],
  ["M9", 174.000, 620.000],
  ["M9", 182.000, 620.000],
  ["M9", 14.000, 660.000],
  ["M9", 22.000, 660.000],
  ["M9", 54.000, 660.000],
  ["M9", 62.000, 660.000],
  ["M9", 94.000, 660.000],
  ["M9", 102.000, 660.000],
  ["M9", 134.000, 660.000],
  ["M9", 142.000, 660.000],
  ["M9", 174.000, 660.000],
  ["M9", 182.000, 660.000],
  ["M9", 14.000, 700.000],
  ["M9", 22.000, 700.000],
  ["M9", 54.000, 700.000],
  ["M9", 62.000, 700.000],
  ["M9", 94.000, 700.000],
  ["M9", 102.000, 700.000],
  ["M9", 134.000, 700.000],
  ["M9", 142.000, 700.000],
  ["M9", 174.000, 700.000],
  ["M9", 182.000, 700.000],
  ["M9", 14.000, 740.000],
  ["M9", 22.000, 740.000],
  ["M9", 54.000, 740.000],
  ["M9", 62.000, 740.000],
  ["M9", 94.000, 740.000],
  ["M9", 102.000, 740.000],
  ["M9", 134.000, 740.000],
  ["M9", 142.000, 740.000],
  ["M9", 174.000, 740.000],
  ["M9", 182.000, 740.000],
  ["M9", 14.000, 780.000],
  ["M9", 22.000, 780.000],
  ["M9", 54.000, 780.000],
  ["M9", 62.000, 780.000],
  ["M9", 94.000, 780.000],
  ["M9", 102.000, 780.000],
  ["M9", 134.000, 780.000],
  ["M9", 142.000, 780.000],
  ["M9", 174.000, 780.000],
  ["M9", 182.000, 780.000],
]
sources.VSS = [
  ["M9", 34.000, 40.000],
  ["M9", 42.000, 40.000],
  ["M9", 74.000, 40.000],
  ["M9", 82.000, 40.000],
  ["M9", 114.000, 40.000],
  ["M9", 122.000, 40.000],
  ["M9", 154.000, 40.000],
  ["M9", 162.000, 40.000],
  ["M9", 194.000, 40.000],
  ["M9", 202.000, 40.000],
  ["M9", 34.000, 80.000],
  ["M9", 42.000, 80.000],
  ["M9", 74.000, 80.000],
  ["M9", 82.000, 80.000],
  ["M9", 114.000, 80.000],
  ["M9", 122.000, 80.000],
  ["M9", 154.000, 80.000],
  ["M9", 162.000, 80.000],
  ["M9", 194.000, 80.000],
  ["M9", 202.000, 80.000],
  ["M9", 34.000, 120.000],
  ["M9", 42.000, 120.000],
  ["M9", 74.000, 120.000],
  ["M9", 82.000, 120.000],
  ["M9", 114.000, 120.000],
  ["M9", 122.000, 120.000],
  ["M9", 154.000, 120.000],
  ["M9", 162.000, 120.000],
  ["M9", 194.000, 120.000],
  ["M9", 202.000, 120.000],
  ["M9", 34.000, 160.000],
  ["M9", 42.000, 160.000],
  ["M9", 74.000, 160.000],
  ["M9", 82.000, 160.000],
  ["M9", 114.000, 160.000],
  ["M9", 122.000, 160.000],
  ["M9", 154.000, 160.000],
  ["M9", 162.000, 160.000],
  ["M9", 194.000, 160.000],
  ["M9", 202.000, 160.000],
  ["M9", 34.000, 200.000],
  ["M9", 42.000, 200.000],
  ["M9", 74.000, 200.000],
  ["M9", 82.000, 200.000],
  ["M9", 114.000, 200.000],
  ["M9", 122.000, 200.000],
  ["M9", 154.000, 200.000],
  ["M9", 162.000, 200.000],
  ["M9", 194.000, 200.000],
  ["M9", 202.000, 200.000],
  ["M9", 34.000, 240.000],
  ["M9", 42.000, 240.000],
  ["M9", 74.000, 240.000],
  ["M9", 82.000, 240.000],
  ["M9", 114.000, 240.000],
  ["M9", 122.000, 240.000],
  ["M9", 154.000, 240.000],
  ["M9", 162.000, 240.000],
  ["M9", 194.000, 240.000],
  ["M9", 202.000, 240.000],
  ["M9", 34.000, 280.000],
  ["M9", 42.000, 280.000],
  ["M9", 74.000, 280.000],
  ["M9", 82.000, 280.000],
  ["M9", 114.000, 280.000],
  ["M9", 122.000, 280.000],
  ["M9", 154.000, 280.000],
  ["M9", 162.000, 280.000],
  ["M9", 194.000, 280.000],
  ["M9", 202.000, 280.000],
  ["M9", 34.000, 320.000],
  ["M9", 42.000, 320.000],
  ["M9", 74.000, 320.000],
  ["M9", 82.000, 320.000],
  ["M9", 114.000, 320.000],
  ["M9", 122.000, 320.000],
  ["M9", 154.000, 320.000],
  ["M9", 162.000, 320.000],
  ["M9", 194.000, 320.000],
  ["M9", 202.000, 320.000],
  ["M9", 34.000, 360.000],
  ["M9", 42.000, 360.000],
  ["M9", 74.000, 360.000],
  ["M9", 82.000, 360.000],
  ["M9", 114.000, 360.000],
  ["M9", 122.000, 360.000],
  ["M9", 154.000, 360.000],
  ["M9", 162.000, 360.000],
  ["M9", 194.000, 360.000],
  ["M9", 202.000, 360.000],
  ["M9", 34.000, 400.000],
  ["M9", 42.000, 400.000],
  ["M9", 74.000, 400.000],
  ["M9", 82.000, 400.000],
  ["M9", 114.000, 400.000],
  ["M9", 122.000, 400.000],
  ["M9", 154.000, 400.000],
  ["M9", 162.000, 400.000],
  ["M9", 194.000, 400.000],
  ["M9", 202.000, 400.000],
  ["M9", 34.000, 440.000],
  ["M9", 42.000, 440.000],
  ["M9", 74.000, 440.000],
  ["M9", 82.000, 440.000],
  ["M9", 114.000, 440.000],
  ["M9", 122.000, 440.000],
  ["M9", 154.000, 440.000],
  ["M9", 162.000, 440.000],
  ["M9", 194.000, 440.000],
  ["M9", 202.000, 440.000],
  ["M9", 34.000, 480.000],
  ["M9", 42.000, 480.000],
  ["M9", 74.000, 480.000],
  ["M9", 82.000, 480.000],
  ["M9", 114.000, 480.000],
  ["M9", 122.000, 480.000],
  ["M9", 154.000, 480.000],
  ["M9", 162.000, 480.000],
  ["M9", 194.000, 480.000],
  ["M9", 202.000, 480.000],
  ["M9", 34.000, 520.000],
  ["M9", 42.000, 520.000],
  ["M9", 74.000, 520.000],
  ["M9", 82.000, 520.000],
  ["M9", 114.000, 520.000],
  ["M9", 122.000, 520.000],
  ["M9", 154.000, 520.000],
  ["M9", 162.000, 520.000],
  ["M9", 194.000, 520.000],
  ["M9", 202.000, 520.000],
  ["M9", 34.000, 560.000],
  ["M9", 42.000, 560.000],
  ["M9", 74.000, 560.000],
  ["M9", 82.000, 560.000],
  ["M9", 114.000, 560.000],
  ["M9", 122.000, 560.000],
  ["M9", 154.000, 560.000],
  ["M9", 162.000, 560.000],
  ["M9", 194.000, 560.000],
  ["M9", 202.000, 560.000],
  ["M9", 34.000, 600.000],
  ["M9", 42.000, 600.000],
  ["M9", 74.000, 600.000],
  ["M9", 82.000, 600.000],
  ["M9", 114.000, 600.000],
  ["M9", 122.000, 600.000],
  ["M9", 154.000, 600.000],
  ["M9", 162.000, 600.000],
  ["M9", 194.000, 600.000],
  ["M9", 202.000, 600.000],
  ["M9", 34.000, 640.000],
  ["M9", 42.000, 640.000],
  ["M9", 74.000, 640.000],
  ["M9", 82.000, 640.000],
  ["M9", 114.000, 640.000],
  ["M9", 122.000, 640.000],
  ["M9", 154.000, 640.000],
  ["M9", 162.000, 640.000],
  ["M9", 194.000, 640.000],
  ["M9", 202.000, 640.000],
  ["M9", 34.000, 680.000],
  ["M9", 42.000, 680.000],
  ["M9", 74.000, 680.000],
  ["M9", 82.000, 680.000],
  ["M9", 114.000, 680.000],
  ["M9", 122.000, 680.000],
  ["M9", 154.000, 680.000],
  ["M9", 162.000, 680.000],
  ["M9", 194.000, 680.000],
  ["M9", 202.000, 680.000],
  ["M9", 34.000, 720.000],
  ["M9", 42.000, 720.000],
  ["M9", 74.000, 720.000],
  ["M9", 82.000, 720.000],
  ["M9", 114.000, 720.000],
  ["M9", 122.000, 720.000],
  ["M9", 154.000, 720.000],
  ["M9", 162.000, 720.000],
  ["M9", 194.000, 720.000],
  ["M9", 202.000, 720.000],
  ["M9", 34.000, 760.000],
  ["M9", 42.000, 760.000],
  ["M9", 74.000, 760.000],
  ["M9", 82.000, 760.000],
  ["M9", 114.000, 760.000],
  ["M9", 122.000, 760.000],
  ["M9", 154.000, 760.000],
  ["M9", 162.000, 760.000],
  ["M9", 194.000, 760.000],
  ["M9", 202.000, 760.000],
]
# feed points end

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# AHB inputs that the slave has no use for
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave takes SEQ as NONSEQ and BUSY as IDLE, so only HTRANS[1] counts, and no register has a writable bit above 25"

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
