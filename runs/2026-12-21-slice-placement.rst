Slice placement
===============

The slice was placed on its designed floorplan (``make slice-place``): the eight delay-buffer SRAMs in one
column on the west edge, lane 0 at the south, pins facing east; the two survivor SRAMs side by side at
mid-height; every pin on the east edge on M4 and M6, each lane's symbols at its SRAM's height. Scan flops were
swapped in after the floorplan and stitched by location after the first global placement (6 chains of 704 to
706 flops).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 68.1 x 180.1 um
   * - utilization (placed cells, taps and macros over the core)
     - 52.9%, 55.2% with 10% growth for the tree and repair (target 54%)
   * - placed cells
     - 19,856 (2,487 taps, 964 repair buffers)
   * - SLVT share of the placed cells
     - 4.5% (limit 25%)
   * - WNS / TNS, SS, func, ideal clocks
     - +62.4 ps / 0
   * - density overflow after global placement
     - 0.099

The floorplan check (``make floorplan-check``) passes on utilization, keep-outs, pin sides, macro orientation,
layers and chains, and the layout check (``make layout-check``) finds no unmatched constraint, no unconstrained
endpoint, no illegal macro and no open supply. The placed netlist is proved equal to the RTL with scan held off
(``make equiv-ci``, 29 s). The slice's timing views for the top are written from this database, one corner a
session.

Not run yet: clock tree, routing, extraction and the slice's sign-off beyond ``--early``.
