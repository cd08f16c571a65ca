Slice routing and sign-off
==========================

The slice was taken from detailed placement through the clock tree, global and detailed routing, extraction
and GDS (``make slice-final``), and judged by the whole sign-off run (``signoff run signoff/csc_slice.toml``).
Each stage after placement repairs the three modes at the slow and the fast corner together.

First route
-----------

Detailed routing stopped with DRT-0073: none of the 1,104 pins of the delay-buffer SRAMs had an access point.
The lanes stood on the 0.27 um row grid at y = 3.51 um, 6 nm off the M4 tracks, and abutted each other, so a
pin next to the lane below broke the 0.072 um spacing to wide metal. The lanes now sit on the 2.16 um common
grid of rows and M4 tracks with two tracks between them, and the slice routed clean.

First sign-off run
------------------

The run failed on two items::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, scan_out[2]

Placement repair had left ``rst_n`` straight into an AND gate and ``scan_out[2]`` on a flop that also feeds
logic. The flow now gives every switching port that touches anything but a buffer or inverter a buffer of its
own, after placement repair and again after the repair on the global routes. The first form of that fix moved
the port to the new net, which left a net named as the port with a second driver (``structure`` found 351),
so the cell pins now move behind the buffer instead. The ``record`` item failed only because no figures had
been recorded yet.

Second sign-off run
-------------------

``SIGNOFF PASS csc_slice: 27 passed``, recorded in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, worst mode and corner
     - +26.3 ps
     - +44.6 ps
   * - hold slack, worst mode and corner
     - +7.3 ps
     - +10.1 ps
   * - clock latency / skew at the registers
     - n/a
     - 203 ps / 32.9 ps
   * - utilization
     - n/a
     - 54.3%
   * - power on the workload (SRAMs by Liberty)
     - 38.0 mW
     - 38.1 mW
   * - static IR drop (limit 1%)
     - n/a
     - 0.43%
   * - wire
     - 134,656 um
     - 134,954 um
   * - DRC / LVS
     - pass
     - pass (13,880 markers in rules that stock blocks break too)
   * - mutants, control mutants
     - 26 of 30, 18 of 20
     - 30 of 30, 19 of 20

Notes from the run: the fakeram macros have typical views only, so every SRAM path figure is an estimate; the
SRAMs have no layout in the kit and are black boxes in DRC and LVS; the kit has no antenna rules. The second
run judged the slice from a build folder of its own, made by the same flow from the same netlist.

Third sign-off run
------------------

Each 128x64 SRAM draws 2.84 mW by its Liberty view on the workload, against the 3 mW the specification
assumes, so the sign-off configuration now adds the 0.16 mW difference to each of the eight (a 256x32 keeps its
2.83 mW, above the assumed 2 mW). The third run gave ``SIGNOFF PASS csc_slice`` again with the power at
39.3 mW (SRAMs 29.7 mW), the IR drop still 0.43%, every other figure as in the second run, and recorded the
figures in runs/signoff.csv. It judged the slice that ``make slice-final`` rebuilds in build/csc_slice, byte for
byte the same DEF and netlist.
