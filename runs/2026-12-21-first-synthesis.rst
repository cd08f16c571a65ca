First synthesis
===============

Both levels were synthesized at full size from the first complete RTL, at the slow corner with LVT and RVT
cells, registers kept by name and the slice a black box at the top (``make synth``).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area
     - plan
   * - csc_slice
     - 16,461
     - 4,233
     - 2,448.5 um²
     - about 24,000 cells, 3,000 flops
   * - csc_top
     - 30,600
     - 13,077
     - 4,976.7 um²
     - about 14,000 cells

The slice is a third below the plan's cell count and has a third more flops. The flops are the flag delay
lines beside the delay buffer (valid, lag and two in_corr bits for 256 cycles, 1,020 flops), which the
specification needs because the SRAM word has no spare bit. The rest of the logic came out smaller than the
plan's estimate. The top is more than twice the plan. Its spine, capture and output registers alone are about
11,000 flops, which the latency scheme sets (every bus bit is registered at every row), so the plan's estimate
of 14,000 left no room for the register bank, the counters and the BIST controller. It stays under the
sign-off size bar of 42,000 (1.5 times the planned 28,000). The lane count stays at 8, because every lane owns
one of the 80 required SRAMs. The planned size of the slice is corrected from this run: the floorplan derives
the outline from the synthesized area, which gave 68 x 180 um in place of the planned 76 x 180 um.

After the RTL changes of the top placement runs the top has 31,901 cells and 13,625 flops.
