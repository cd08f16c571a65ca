=========================================
Cycle-slip corrector: integration notes
=========================================

Skalica-CSC (``csc_top``) corrects the quadrant slips of the eight carrier-recovery engines of a 400ZR DSP
before their symbols reach the FEC decoder. It is built in ASAP7 for a 1.0 GHz core clock and is delivered
as two levels. The hardened partition ``csc_slice`` handles one engine and is placed eight times, R0 in the
west column and mirrored (MY) in the east column. The top level holds the slices as macros around a 70 um
spine, with a south strip for the CPR interface registers and the AHB-Lite slave, and a north strip for the
FEC output registers. These notes give what a chip team needs to place, connect, time and power the block.
The function and the register map are given in *Cycle-slip corrector: specification* and
*Cycle-slip corrector: interface*.

Every figure below names the run or report it comes from. Section *Release 1.4* gives the figures of the
release that is handed off now, and what changed for the chip team against release 1.3, which section
*Release 1.3* compares with release 1.1. The other sections give release 1.0's figures, as history, where a
release section gives a newer one. Release 1.0's
were those of the layout that the flow of commit 91f0607 built in run top-route-10, judged by the whole
sign-off runs slice-signoff-7 and top-signoff-7, by flat timing run routed_10 and by our gate-level runs on
the same routed netlists (runs record *CPR input window*), and repeated from a clean clone by release-1.0.


Release 1.4
===========

Release 1.4 is both levels laid out anew from release 1.3's RTL with one mend of the slice's branch metrics:
a step forced by ``cpr_corr`` now keeps the pilot cost of its destination state, so a sync step that the CPR
marks still carries pilot 0 (*Cycle-slip corrector: specification*, sections *Branch metrics* and
*Acquisition*). ``ID`` reads 0x4353_4304. The runs record *Release 1.4* gives every run behind the figures
here.

What the chip team sees against release 1.3:

- The outline, the layers, the supply grid, the bumps and every pin of both levels are unchanged. The pin
  tables differ from release 1.3's only in the digest of the DEF they were read from.
- ``ID`` reads 0x4353_4304 (revision 0x04).
- A CPR may set ``cpr_corr`` on its sync cycle, before or after a gap in ``cpr_valid``, and acquisition then
  resolves its offset without a slip flag, feedback or count.
- The views, netlists and parasitics are new, and the spare cells stand in new places
  (``doc/spares_csc_slice.csv``, ``doc/spares_csc_top.csv``). The scan chains are as long as before within a
  few flops.
- The release carries no metal change. Its spare cells and revision ties are held for one.

Figures of release 1.4 (sign-off runs slice-signoff-r14 and top-signoff-r14, our own checks on them;
repeated from a clean clone by release-1.4):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (release-1.3)
     - release 1.4
   * - slice setup / hold in sign-off, every mode
     - +35.1 / +11.3 ps
     - +41.8 / +7.5 ps
   * - top setup / hold in sign-off, every mode (slices by their views)
     - +29.1 / +15.2 ps
     - +26.7 / +15.4 ps
   * - every ``cpr_`` and ``fec_`` port path, sign-off timer (``port-slack``)
     - setup 29.1 ps at SS, hold 16.8 ps at FF
     - setup 26.7 ps, hold 19.5 ps
   * - the same in flat timing
     - setup 33.1 ps, hold 13.8 ps
     - setup 29.8 ps, hold 19.0 ps
   * - every path in flat timing
     - +33.1 / +11.3 ps
     - +29.8 / +10.0 ps
   * - strips' port registers against the block's mean ``clk`` arrival, flat
     - SS −11.6 to +10.1 ps, FF −4.4 to +11.4 ps
     - SS −10.4 to +7.3 ps, FF −4.9 to +7.8 ps
   * - mean ``clk`` arrival at the top's registers, SS / FF
     - 508.4 / 329.0 ps
     - 492.7 / 317.2 ps
   * - slice clock latency and skew at SS
     - 176.6 ps and 14.5 ps
     - 180.1 ps and 15.3 ps
   * - worst SRAM pin path against the clock at SS, into / out of the macros
     - 301.0 / 672.5 ps in func and bist
     - 339.6 / 673.3 ps in func and bist
   * - collar select to the macro pins, SS, func and bist
     - 321.7 ps (271.7 ps with the 50 ps reserve counted out)
     - 353.5 ps (303.5 ps)
   * - power on the workload at TT, top / each slice
     - 380.70 / 39.44 mW
     - 380.88 / 39.39 mW
   * - static IR drop, slice / top
     - 0.44% / 1.51%
     - 0.40% / 1.54%
   * - placed cells, slice / top
     - 20,394 / 74,890
     - 20,037 / 73,458
   * - utilization, slice / top (sign-off)
     - 55.3% / 63.0%
     - 55.1% / 63.0%
   * - SLVT share, slice / top
     - 1.5% / 6.2%
     - 2.1% / 6.7%
   * - spare cells, slice / top
     - 286 / 990
     - 253 / 968


Release 1.3
===========

Release 1.3 is both levels laid out anew from RTL that carries release 1.1's function (``BIST_STATUS[3]``,
``log_overflow``) and four mends of the slice's datapath (*Cycle-slip corrector: specification*, sections
*Pilot tracking*, *Lag slips*, *Branch metrics*, *Traceback* and *Acquisition*). The collar select of each
slice's SRAM BIST is now timed at the core clock, and ``ID`` reads 0x4353_4303. The runs record *Release
1.3* gives every run behind the figures here.

What the chip team sees against release 1.1:

- The outline, the layers, the supply grid, the bumps and every pin of both levels are unchanged: the slice
  is 68.148 x 180.090 um and the top 214.272 x 802.710 um, and the pin tables below differ from release
  1.1's only in the digest of the DEF they were read from.
- ``ID`` reads 0x4353_4303 (revision 0x03), so software can tell this layout from release 1.1 (0x02).
- Configuration written while the slices are synced and no traffic flows now takes effect as the interface
  specification's section *Requests that meet* says, the seeds and a shorter lag window included. The
  CPR must drive ``cpr_sym`` to 0 in cycles with ``cpr_valid`` low.
- The views, netlists and parasitics are new, and the spare cells stand in new places
  (``doc/spares_csc_slice.csv``, ``doc/spares_csc_top.csv``). The top's ``clk`` scan chains now end on the
  strips' and spine's port registers, and every chain is as long as before within a few flops.
- The release carries no metal change. Its spare cells and revision ties are held for one, as release 1.1's
  were (section *Release 1.1*).

Figures of release 1.3 (sign-off runs slice-signoff-r13 and top-signoff-r13, our own checks on them;
repeated from a clean clone by release-1.3):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (release-1.1b)
     - release 1.3
   * - slice setup / hold in sign-off, every mode
     - +46.5 / +6.5 ps
     - +35.1 / +11.3 ps
   * - top setup / hold in sign-off, every mode (slices by their views)
     - +33.1 / +14.0 ps (base), +29.1 / +13.9 ps (release)
     - +29.1 / +15.2 ps
   * - every ``cpr_`` and ``fec_`` port path, sign-off timer (``port-slack``)
     - setup 33.1 ps at SS, hold 13.9 ps at FF
     - setup 29.1 ps, hold 16.8 ps
   * - the same in flat timing
     - setup 33.6 ps, hold 13.0 ps
     - setup 33.1 ps, hold 13.8 ps
   * - every path in flat timing
     - +18.4 / +10.0 ps
     - +33.1 / +11.3 ps
   * - strips' port registers against the block's mean ``clk`` arrival, flat
     - SS −13.6 to +3.3 ps, FF −4.4 to +4.9 ps
     - SS −11.6 to +10.1 ps, FF −4.4 to +11.4 ps
   * - mean ``clk`` arrival at the top's registers, SS / FF
     - 521.1 / 330.4 ps
     - 508.4 / 329.0 ps
   * - slice clock latency and skew at SS
     - 179.7 ps and 11.9 ps
     - 176.6 ps and 14.5 ps
   * - worst SRAM pin path against the clock at SS, into / out of the macros
     - 401.4 (func), 323.1 (bist) / 671.1 ps
     - 301.0 / 672.5 ps in func and bist
   * - collar select to the macro pins, SS, func and bist
     - not timed
     - 321.7 ps (271.7 ps with the 50 ps reserve counted out)
   * - power on the workload at TT, top / each slice
     - 379.96 / 39.31 mW
     - 380.70 / 39.44 mW
   * - static IR drop, slice / top
     - 0.37% / 1.60%
     - 0.44% / 1.51%
   * - placed cells, slice / top
     - 19,575 / 74,839
     - 20,394 / 74,890
   * - utilization, slice / top (sign-off)
     - 54.6% / 63.0%
     - 55.3% / 63.0%
   * - SLVT share, slice / top
     - 2.8% / 10.3%
     - 1.5% / 6.2%

The collar select of each slice switches at the start and the end of every BIST run, one cycle before the
macros take the collar's or the function's first command. The constraints hold it by no case analysis, so
the slice's func and bist modes time its paths to the macro pins, with the SRAM reserve. The top's views of
the slice carry those paths inside it.


Release 1.1
===========

This section describes release 1.1, whose function release 1.3 now carries in its RTL. Release 1.1 is the
1.1 base with a metal change on its top. The base is both levels laid out anew with spare
cells and with the revision field of ``ID`` in tie cells of its own (the slice of base-route-2 and the top of
base-route-5). The change steps the revision to 0x02 and adds ``BIST_STATUS[3]``,
``log_overflow`` (*Cycle-slip corrector: interface*, section *Register map*). The release is the base's slice
with the ECO'd top (eco-route-3), commit 0289e40. Its release run (release-1.1b) rebuilt
every file from a clean clone, byte for byte, and gave every figure in this section; the first release run
(release-1.1, of commit c4b97af) built the same files and gave the same figures. The sign-off command
passed the slice and the base top in its release form; on the ECO'd top it failed one goal, ``cells_added``,
which counts a spare tie-high that the base holds unconnected as a new cell (open as a fault of the
command, ``csc_top_eco:goals:cells_added`` in ``signoff/pending``; see the README). The sections after this one give release 1.0's figures, as history, where
this section or the runs record *Release 1.1* gives a newer one.

Spare cells. Each level has groups of a scan flop, NAND2, NOR2, INV, BUF, XOR2, AOI21, OAI21, AO22 and a
tie of each value (RVT, x1 or x2): 23 groups (253 cells, 1.29% of the slice's 19,575 cells in release-1.1's spare table) over the slice's logic,
with every register within 21.1 um of a group's centre, and 90 groups (990 cells, 1.32% of 74,839) over the top's spine
and strips, within 54.8 um. They are denser beside the register bank, the AHB slave, the BIST controller and
the strips' port registers. ``doc/spares_csc_slice.csv`` and ``doc/spares_csc_top.csv`` list every spare
instance with its master and place, generated from the routed DEFs by ``flow/spare_table.py``. Inputs are
tied to the group's tie-low cell and outputs are open. The spare flops are on the ``clk`` tree and in the
scan chains, so a change that uses one changes no clock net and no chain.

How a metal change is made. The change is a patch of the sources (``eco/release-1.1.patch``), which ``make
eco-tree`` applies to a copy in ``build/eco/src``. Its logic is written in ``eco/csc_top_logic.txt``, and
``make eco-map`` maps it onto the nearest free spares of each kind, finding and proving every existing signal
it reads in the routed netlist; it writes the connection edits ``eco/csc_top.changes``. ``make eco-final``
applies them to the base's routed top database (``flow/eco_connect.tcl``), routes only the touched nets in a
session of their own with every other net held as special wiring (``flow/eco_route.tcl``), splices their
wiring into the base's DEF (``flow/eco_splice.py``), checks DRC and antennas and streams the GDS
(``flow/eco_final.tcl``), into ``build/csc_top_eco``. No cell is added, moved, removed, resized or swapped.
``signoff/csc_top_eco.toml`` judges the result with the top's limits, against the base in its ``frozen``
table, and against the patched copy in its bench, mutants, coverage and equivalence.

Revision. ``ID[7:0]`` comes from ``u_regs.u_revision.u_bit0`` to ``u_bit7``, one tie cell a bit. The base
reads 0x4353_4301; release 1.1 moves bit 0's load to a spare tie-low net and bit 1's to a spare tie-high and
reads 0x4353_4302.

Which layout is which. ``make slice-final top-final`` builds the base from the frozen sources, ``make
eco-final`` the release's top from it, and ``make handoff`` writes the slice's views and the ECO'd top's
(``HANDOFF_SOURCE``; 16 files a level, each read back, in release-1.1).

Figures of release 1.1 (runs record *Release 1.1*, which sets them beside release 1.0's):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1 base
     - release 1.1
   * - top setup / hold in sign-off, every mode
     - +33.1 / +14.0 ps (release-1.1)
     - +29.1 / +13.9 ps (release-1.1)
   * - every ``cpr_`` and ``fec_`` port path, sign-off timer (``port-slack``)
     - setup 33.1 ps at SS, hold 14.0 ps at FF
     - setup 33.1 ps, hold 13.9 ps
   * - the same in flat timing
     - setup 34.3 ps, hold 13.1 ps
     - setup 33.6 ps, hold 13.0 ps
   * - strips' port registers against the block's mean arrival
     - SS −13.6 to +3.3 ps, FF −4.4 to +4.9 ps
     - the same
   * - slice setup / hold, power, IR drop
     - +46.5 / +6.5 ps, 39.31 mW, 0.37% (release-1.1)
     - the same slice
   * - slice clock latency and skew at SS
     - 179.7 ps and 11.9 ps (LVT tree)
     - the same

Static IR drop at the top (release-1.1, the base and the release alike): 1.39% on VDD (9.73 mV) and 1.60% on
VSS (11.2 mV), against 2%. Power on the workload at TT: 379.96 mW with the eight slices at 39.31 mW each (the
sign-off command's figure, base and release). The top's 13,619 ``clk`` registers are clocked from 506.4 to
545.2 ps at SS (mean 521.1 ps), and its port registers lie within 14.7 ps of that mean.

.. include:: eco_spacing.rst


Hand-off
========

``make handoff`` builds both levels to GDS and hands each off from its routed database into
``build/handoff/LEVEL/``. For a level whose layout is already built, the same is done by::

    make -f flow/Makefile LEVEL=csc_slice VIEW_SOURCE=final handoff
    make -f flow/Makefile LEVEL=csc_top VIEW_SOURCE=final handoff

The slice is handed off first, because the top's views are read back against the slice's own hand-off.
Before the manifest is written, every view is read back in a timing session of its own at each corner, and
the target fails if a read-back fails. On top-route-10 ``make handoff`` wrote the 16 views of each level
tabled below and read each of them back. A damaged copy of the views fails the read-back, which the target
``handoff-damaged`` shows by renaming one port in the constraints and taking one pin out of the Liberty view.

.. list-table:: Views of each level in build/handoff/LEVEL
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``LEVEL.gds``
     - Layout of the routed level. At the top the eight slices' own layout is merged in, so the file holds
       the whole block. The SRAM cells are empty, because the kit has no layout for its fakeram macros.
   * - ``LEVEL.lef``
     - Abstract of the routed level. The slice's is the abstract that the top was placed, routed and
       signed off with.
   * - ``LEVEL.v``
     - Routed netlist, with the scan chains stitched and the hold and repair buffers in place.
   * - ``LEVEL.spef``
     - Parasitics of the final stage's extraction. The kit has one set of RC rules, so one file serves
       SS, TT and FF.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing views at SS, TT and FF in func mode, written without driving cells on the ports, since the
       parent's own drivers take their place. The slice's views are those the top was timed with, and they
       carry the slice's clock insertion delay as clock-tree path arcs.
   * - ``LEVEL_MODE_CORNER.sdc``
     - Constraints of each mode (``func``, ``bist``, ``shift``) at each corner (``slow``, ``typical``,
       ``fast``), as sign-off reads them, with every value resolved. Times are in ps and capacitances in fF.
   * - ``manifest.tsv``
     - Every file of the folder with its size, SHA-256 and a note of what it holds.

The SRAM timing in these views comes from the kit's typical-only fakeram views. The chip team must time and
power the block again with its real SRAM views and merge the SRAM layouts into the GDS (section *Not run,
estimated and open*).

.. list-table:: Released figures
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``csc_slice``
     - ``csc_top``
     - run
   * - sign-off verdict
     - SIGNOFF PASS in the release form, 29 checks
     - SIGNOFF PASS in the release form, 30 checks
     - release-1.0
   * - setup slack at SS, every mode
     - +44.8 ps
     - +23.9 ps
     - slice-signoff-7, top-signoff-7
   * - hold slack at FF, every mode
     - +9.8 ps
     - +11.1 ps
     - slice-signoff-7, top-signoff-7
   * - flat timing of both levels, extracted
     - timed with the top
     - every mode met, setup +26.0 ps at SS, hold +6.9 ps at FF
     - routed_10 on top-route-10
   * - static IR drop, VDD and VSS
     - 0.60%, 0.56% (limit 1%)
     - 1.50% VDD, 1.69% VSS (limit 2%)
     - slice-signoff-7, release-1.0
   * - power on the workload at TT
     - 39.33 mW
     - 381.1 mW, slices included
     - slice-signoff-7, top-signoff-7b
   * - routing, DRC and LVS
     - pass
     - pass, DRC on 654 of 1,782 windows in three draws
     - release-1.0, top-drc-3, top-drc-4
   * - scan shift and BIST on the routed netlists
     - 6 chains shift
     - 64 chains shift, BIST in 5,153 core cycles
     - ``make gatesim`` on top-route-10


Outline and pins
================

Slice
-----

The slice is 68.148 x 180.090 um (12,272.8 um²), and its signal wires use M2 to M6. All 655 signal pins
(358 in, 297 out) are on its east edge, on alternate M4 and M6 tracks, and M6 also carries its supply pins.
The eight delay-buffer SRAMs stand in one column along the west edge, lane 0 at the south, and each lane's
32 ``in_sym`` bits and 32 ``out_sym`` bits sit at the height of the lane's SRAM (lane 0 at y = 13.3 to
16.9 um, lane 7 at y = 165.1 to 168.8 um). The control, phase, configuration, BIST, clock, reset and scan
pins sit at mid-height, y = 85.9 to 94.2 um, with ``clk`` at y = 91.280 um on M6. The whole table is in
section *Pin tables*.

Top
---

The top is 214.272 x 802.710 um (171,998 um²). Its signal wires use M2 to M7, and M8 and M9 carry power only.
From south to north it holds the 32.256 um south strip, four rows of two slices at a pitch of 186.048 um with
5.958 um channels between them, and the 32.220 um north strip. The west slices stand at x = 3.996 um, the east
slices at x = 142.128 um, and the spine lies between them from x = 72.144 to 142.128 um.

.. list-table:: Pins of the top by edge (generated table, section *Pin tables*)
   :header-rows: 1
   :widths: 12 12 76

   * - edge
     - pins
     - order
   * - south
     - 2,290
     - ``clk``, ``rst_n`` and the CPR buses on alternate M5 and M7 tracks from x = 44.4 to 169.9 um. From
       west to east come engines 0, 2, 4 and 6, then ``clk`` and ``rst_n`` at x = 107.15 um, then engines
       1, 3, 5 and 7. Each engine's 286 pins take about 15.7 um, in the order ``cpr_corr``,
       ``cpr_fb_quad``, ``cpr_fb_slip``, ``cpr_phase``, ``cpr_sym``, ``cpr_sync``, ``cpr_valid``.
   * - north
     - 2,080
     - The FEC buses on alternate M5 and M7 tracks from x = 50.1 to 164.2 um, engines in the same order as
       on the south edge, each as ``fec_lag``, ``fec_slip``, ``fec_sym``, ``fec_valid``.
   * - east
     - 218
     - At the south end (y = 0.6 to 7.7 um, M4 and M6) the AHB-Lite pins, ``hclk``, ``hresetn``,
       ``scan_en``, ``test_mode`` and the top's own scan pins (chains 48 to 63). The slices' scan pins sit
       at the mouths of the channels, chains 0 to 11 at y = 214.7 um, 12 to 23 at y = 400.7 um and 24 to
       47 at y = 586.1 um.
   * - west
     - 0
     -

Mirrored slices
---------------

A slice in the east column (``u_slice1``, ``u_slice3``, ``u_slice5``, ``u_slice7``) is placed MY, mirrored
about its vertical axis, so its east-edge pins face the spine from the west side of its outline. A slice pin
at (x, y) in the slice's own frame lands at (x0 + x, y0 + y) in an R0 slice and at (x0 + 68.148 − x, y0 + y)
in an MY slice, where (x0, y0) is the lower left corner of the slice's outline at the top. The y order of
the pins stays the same, so lane 0 is at the south in both columns, and pin names, layers and tracks are
unchanged. For example, ``in_sym[0]`` lies at x = 68.064 to 68.148 um and y = 13.260 um in the slice. In
``u_slice0`` (R0 at 3.996, 32.256) it covers x = 72.060 to 72.144 um at y = 45.516 um, and in ``u_slice1``
(MY at 142.128, 32.256) it covers x = 142.128 to 142.212 um at the same height. These positions follow from
the slices' placements in the top's routed DEF of top-route-10 and the pin shapes of the slice's abstract.

Pictures
--------

.. figure:: img/csc_slice_placed.png
   :width: 150px

   The placed slice. Cells are drawn as a map of their pin density on a 1 um grid (warmer colours hold
   more pins), and macros as outlines whose corner mark shows their orientation. The map counts the
   macros' pins too, which draws the thin line along the SRAM column and the dots along the slices' edges
   at the top.

.. figure:: img/csc_top_placed.png
   :width: 200px

   The routed top, its cells as a pin density map on a 2 um grid and its clock nets in yellow. The slices
   are outlines, the corner mark at the lower left in the west column and at the lower right in the
   mirrored east column.

In the slice picture the lane SRAMs form the west column, and the logic fills the area between them and the
pin edge. A band along the SRAM column stays empty at placement for the hold buffers on the SRAM inputs. The
two survivor SRAMs stand side by side at mid-height, inside the trellis, traceback and BIST logic. In the
top picture the spine stages fill the spine beside their rows. The register bank and slip counters lie on
the east side of the spine at about y = 210 to 320 um, and the BIST controller at mid-spine at about y = 400
to 440 um. The south strip holds the CPR capture and feedback registers with the AHB-Lite slave at its east
end, and the north strip the FEC registers. The clock enters at the ``clk`` pin on the south edge and runs
up the spine, with dense branches in both strips. Both pictures are drawn by
``make -f flow/Makefile LEVEL=... doc-picture``, the top's from its routed DEF, which is the only one of the
flow's DEFs that holds the clock tree.


Partition budgets
=================

The slice is timed against external delays that count from the mean clock arrival at its own registers
(section *Clocks*). A spine register of the slice's row drives each data input with a full cycle and
captures each data output, so the 970 ps left after the 30 ps setup uncertainty are split between the
top's side of the path and the slice's. The split is derived in *Cycle-slip corrector: specification*,
section *Slice port budgets*, and the constraints of ``csc_slice`` give the delays below.

.. list-table:: Slice port budgets (ps) and the full paths at the top
   :header-rows: 1
   :widths: 18 24 12 10 36

   * - slice ports
     - driven or captured at the top by
     - external delay, max / min
     - left in the slice
     - worst full path at the top, setup at SS / hold at FF (top-signoff-7)
   * - ``in_*`` (280 bits)
     - the row's spine stage register (in row 0 the south capture register)
     - 400 / 0
     - 570
     - +91.0 / +68.1
   * - ``out_*``, ``fb_*`` (266 bits)
     - the row's result and feedback stage registers
     - 400 / 0
     - 570
     - +373.1 / +26.1
   * - ``cfg_*`` (55 bits)
     - the row's configuration stage
     - 700 / 0
     - 270
     - +264.3 / +66.6
   * - ``rst_n``
     - the row's last reset stage
     - 700 / 0
     - 270
     - +459.1 / +108.8
   * - ``bist_`` command (13 bits)
     - the BIST controller's command stage
     - 700 / 0
     - 270
     - +128.5 / +119.7
   * - ``bist_fail_*`` (25 bits)
     - the BIST controller's report stage
     - 700 / 0
     - 270
     - +501.8 / +23.5
   * - ``scan_in``, ``scan_out`` in shift
     - the top's scan ports on the east edge
     - 4,200 / 0 of 10,000
     - 5,770
     - +5,232.8 / +117.7, shift mode
   * - ``scan_in``, ``scan_out`` in func and bist
     - held by the tester
     - bound of 500, no hold check
     -
     -

On the top's side an input path must bring its data to the slice pin at most 400 ps (700 ps for the remote
ports) after the slice's mean register clock, counting the spine register's own clock arrival, its
clock-to-output and the wire. Its data must also not change at the pin before that mean arrival, which is what
the minimum delay of 0 asks and what the top's hold buffers provide. An output path must take the slice's data
from the pin to its spine register within 400 ps (700 ps), setup included.

The estimates that set the split are a DFFHQNx1 clock-to-output of about 95 ps at SS and at most 35 um of
spine wire with one buffer, about 60 ps, against the 400 ps of the spine, and a buffer and the port register's
setup, about 70 ps, against the 570 ps of the slice. When the split was made, the configuration, reset and
BIST ports were to be wired from one register for all slices, up to 800 um away, and such a wire repeated
every 100 um takes about 400 ps after the clock-to-output. The configuration and the reset now pass one
register a row, so their paths are shorter than the budget assumes. The slice itself meets these budgets with
+292.2 ps of setup on ``in_*`` and +322.4 ps on ``out_*`` at SS, and +11.2 ps of hold on ``in_*`` at FF
(slice-signoff-7).

The top's own ports count from the mean clock arrival at the top's registers. Their external delays are
those of the constraints of ``csc_top``, derived in *Cycle-slip corrector: specification*, section *Sizes
and margins*.

.. list-table:: Top port budgets (ps) and their worst paths (top-signoff-7)
   :header-rows: 1
   :widths: 24 14 14 24 24

   * - ports
     - clock
     - external delay, max / min
     - setup at SS
     - hold at FF
   * - ``cpr_*`` inputs
     - ``clk``
     - 650 / 0
     - +23.9
     - +13.9
   * - ``cpr_fb_slip``, ``cpr_fb_quad``
     - ``clk``
     - 650 / 0
     - +113.7
     - +52.3
   * - ``fec_*``
     - ``clk``
     - 450 / 0
     - +86.4
     - +61.1
   * - ``ahb_*`` inputs
     - ``hclk``
     - 1,100 / 0
     - +874.2
     - +19.3
   * - ``ahb_*`` outputs
     - ``hclk``
     - 1,100 / 0
     - +1,167.7
     - +51.9
   * - every port in shift
     - both at 10 ns
     - 4,000 / 0
     - +4,457.8
     - +13.9
   * - ``rst_n``, ``hresetn``
     - asynchronous
     - bound of one core period, no hold check
     - recovery +936.8
     -

The slack figures of both tables were read from the per-endpoint slacks of the sign-off timing reports
(``timing/MODE/CORNER/sta.tsv`` of each run, which ``make signoff`` writes to ``build/signoff/csc_slice`` and
``build/signoff/csc_top``), in func mode unless the row says otherwise. Each is the worst path of an
endpoint, and bist mode gives the same figures at every corner.


Clocks
======

``clk`` enters on the south edge at x = 107.148 um (M5) and ``hclk`` on the east edge at y = 5.484 um
(M4). Each slice takes ``clk`` at y = 91.280 um on its pin edge. The two clocks are asynchronous, and every
crossing is a two-flop synchronizer or a word qualified by the register handshake (*Cycle-slip corrector:
specification*, section *Clocks and modes*). The top's tree balances its own registers with the slices'
internal registers, whose latency the slice's views carry as clock-tree path arcs (at SS 202 to 267 ps by
the slew at the slice's ``clk`` pin, in the views of top-route-10).

The port budgets of both levels count from the mean clock arrival at the level's registers, and the
constraints take as reference the register whose clock arrival is nearest that mean. The chip's tree must
therefore clock the CPR's and the FEC's registers together with that mean arrival, which is the insertion
delay tabled below after the edge at our ``clk`` pin. The CPR then has its 650 ps from that edge for its
clock-to-output and the wire to our pins.

.. list-table:: Clock arrival at the registers in func mode (ps)
   :header-rows: 1
   :widths: 22 10 20 18 30

   * - level and clock
     - corner
     - mean insertion delay
     - skew (latest − earliest)
     - port registers off the mean, at most (limit 50 for clk, 125 for hclk)
   * - ``csc_slice``, ``clk``
     - SS
     - 201.5
     - 27.3
     - 8.4
   * -
     - TT
     - 141.8
     - 19.5
     - 6.4
   * -
     - FF
     - 108.9
     - 15.6
     - 5.1
   * - ``csc_top``, ``clk``
     - SS
     - 539.7
     - 20.8
     - 8.4
   * -
     - TT
     - 415.4
     - 19.1
     - 5.1
   * -
     - FF
     - 345.1
     - 22.1
     - 4.8
   * - ``csc_top``, ``hclk``
     - SS
     - 78.8
     - 1.5
     - 0.9
   * -
     - TT
     - 56.3
     - 1.2
     - 0.7
   * -
     - FF
     - 44.5
     - 1.3
     - 0.8

The slice's figures come from slice-signoff-7 and the top's from top-signoff-7. The mean and the skew are
taken over the clock sinks of every register (4,233 in the slice, 13,529 on ``clk`` and 96 on ``hclk`` at
the top) in ``timing/func/CORNER/sta.tsv`` of each run. The SS mean equals ``clock_latency_ns`` of the
run's ``report.json``, and the report's ``clock_skew_ns`` equals the largest skew of the three corners (SS
in the slice, FF at the top). The port register figures are the clocks check of each run. The clock-pin
slew at TT is at most 30.6 ps in the slice and 33.0 ps at the top (limit 60 ps).

CPR window
----------

The CPR inputs have a narrow window. Both sides of a port path carry the 5% derates over the whole insertion
delay, and no pessimism is removed between the reference register and the capture register, so about a tenth
of the insertion delay is lost on every CPR input however well the tree is balanced. The rest of the window
goes to the hold buffers on these inputs. Hold repair aims at 19 ps (``HOLD_SLACK_MARGIN``), and the layout's
ECO stage then turns the Vt of cells on each port path, aiming at 31 ps of setup and 21 ps of hold in the
flow's own extraction (``ECO_SETUP_TARGET``, ``ECO_HOLD_TARGET``). On top-route-10 it chose 2,932 swaps on
the routed layout (runs record *CPR input window*). This block holds every ``cpr_`` and ``fec_`` port path
to 25 ps of setup at SS and 10 ps of hold at FF. The figures below are those of the final layout.

.. list-table:: CPR input window
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - run
   * - setup, ``cpr_sym[1038]`` to ``u_south.capture[1134]``, SS
     - +23.9 ps
     - top-signoff-7
   * - hold, ``cpr_phase[8]`` to ``u_south.capture[264]``, FF
     - +13.9 ps
     - top-signoff-7
   * - every ``cpr_`` and ``fec_`` port path of the top in func and bist, on the sign-off extraction
     - setup 25.1 ps at SS (``u_south.capture[1134]``), hold 13.2 ps at FF (``u_south.capture[264]``)
     - ``make -f flow/Makefile LEVEL=csc_top port-slack`` on top-signoff-7
   * - the same paths in flat timing, reference the mean of every ``clk`` register, slices included
     - setup 26.0 ps, hold 6.9 ps, 34 CPR capture registers under 10 ps
     - routed_10
   * - mean arrival of every ``clk`` register, SS and FF
     - 538.6 ps and 339.4 ps
     - routed_10
   * - port registers against that mean at SS
     - CPR inputs −7.1 to +2.3 ps, CPR outputs −7.1 to +1.1 ps, FEC outputs −6.2 to +0.5 ps
     - routed_10
   * - the same at FF
     - CPR inputs +2.2 to +7.4 ps, CPR outputs +2.4 to +6.7 ps, FEC outputs +3.2 to +10.6 ps
     - routed_10

On average the top's own registers arrive 1.2 ps after that mean at SS and 5.8 ps after it at FF, and the
slices' registers 0.5 ps and 2.3 ps before it. The top alone takes its reference from its own registers, so
it reads the CPR inputs' hold several ps better than flat timing does. Note that the sign-off timing and the
port path session read the same setup endpoint 1.2 ps apart (23.9 against 25.1 ps) and the same hold
endpoint 0.7 ps apart (13.9 against 13.2 ps). The sign-off figure is under the 25 ps of setup, and the
difference has not been explained (section *Not run, estimated and open*).

A CPR that launches its outputs later than the 650 ps budget, or changes them before the reference clock
edge, breaks this window. In flat timing 34 capture registers stay under the 10 ps hold margin, the worst at
6.9 ps. They sit behind chains of RVT buffers that the ECO left alone, and each needs 1 to 3 ps more hold at
FF (*Skalica-CSC*, section *What is open*).


SRAMs
=====

Each slice holds eight ``fakeram7_128x64`` (delay buffer, one a lane) and two ``fakeram7_256x32``
(survivor memories), 80 macros in the block. The kit gives these macros a typical view only, with no
layout. Their timing is therefore read from the typical view at every corner with a 10% derate, twice
that of the cells, and every functional path into or out of a macro keeps 50 ps of setup slack in reserve
for the final SRAM timing (*Cycle-slip corrector: specification*, section *Sizes and margins*). The reserve
is a ``set_max_delay`` of the period less 50 ps on those paths, in func and in bist mode, since the
at-speed BIST drives the same macro pins through the collars. In the release run release-1.0
(``make -f flow/Makefile LEVEL=csc_slice sram-slack``) the worst path into a macro has 309.1 ps (func) and
312.4 ps (bist) against the clock at SS, 259.1 and 262.4 ps with the reserve counted out, and the worst path
out of a macro 660.4 ps.

.. list-table:: SRAM power on the workload at TT (slice-signoff-7, release-1.0)
   :header-rows: 1
   :widths: 18 10 12 22 22 16

   * - macro
     - count
     - assumed
     - Liberty figure
     - counted by the analysis
     - block
   * - ``fakeram7_128x64``
     - 64
     - 3 mW
     - 2.838 to 2.841 mW
     - Liberty plus 0.16 mW, 3.00 mW
     - 192.0 mW
   * - ``fakeram7_256x32``
     - 16
     - 2 mW
     - 2.830 and 2.832 mW
     - Liberty, above the assumption
     - 45.3 mW

The specification assumes 3 mW for each 128x64 and 2 mW for each 256x32 (*Cycle-slip corrector:
specification*, section *Power*). The power analysis takes each macro's Liberty figure, read per instance
from the slice's power report, and the slice's sign-off configuration adds 0.16 mW to each 128x64
(``macro_mw.fakeram7_128x64`` in its ``[power]`` section), which brings it to the assumed 3 mW. A 256x32
keeps its Liberty figure of about 2.83 mW, above the assumed 2 mW and so the safer bound. The ten macros
of a slice draw 29.66 mW of its 39.33 mW, and the block's 80 macros 237.3 mW in the analysis against 224 mW
as assumed.

The top counts each slice at the 39.33 mW of its own run, so the 381.1 mW of release-1.0 are 314.6 mW for
the eight slices and 66.5 mW for the top's own cells. The specification's estimate is 400 to 450 mW. Every
SRAM timing figure, the power, and the IR drops that the power sets rest on the typical-only views and are
estimates. The activity comes from a simulation without cell delays, so glitch power is left out.


Supply
======

The block has one supply, VDD at 0.7 V, and ground VSS. The grids of both levels are tabled below
(*Cycle-slip corrector: specification*, section *Power*).

.. list-table:: Power grid
   :header-rows: 1
   :widths: 12 44 44

   * - layer
     - ``csc_slice``
     - ``csc_top``
   * - M1, M2
     - rails along the rows
     - rails along the rows of the strips and the spine
   * - M5
     - straps 0.12 um wide, 5.4 um pitch
     - as in the slice, in the strips and the spine
   * - M6
     - straps 0.288 um wide, 5.4 um pitch, which are the slice's supply pins (95 VDD and 97 VSS shapes)
     - as in the slice, in the strips and the spine
   * - M7
     -
     - straps 0.544 um wide at 5.4 um pitch over the slices, joining the slices' M6 pins, and at 21.6 um
       pitch in the spine, where M7 carries the bus
   * - M8
     -
     - straps 1.6 um wide, 10 um pitch, power only
   * - M9
     -
     - straps 2 um wide, 8 um pitch a net, north to south over the whole block, which are the top's supply
       pins (26 VDD and 27 VSS straps)

The block is fed from bumps on M9 with 16 um pads at 40 um pitch a rail. The first VDD bump is at (20, 20)
um from the block's origin, and each VSS bump is offset from it by (20, 20) um, so every pad lies wholly on
the block and covers two M9 straps of its own net. The IR analysis takes every strap crossing under a pad as
a feed point, which gives 100 VDD bumps with 200 feed points and 95 VSS bumps with 190.
``doc/csc_top_bumps.csv`` lists every bump with its feed points. It is written by
``make -f flow/Makefile LEVEL=csc_top bump-feeds`` from the routed layout, and with ``FEED_CHECK=--check``
the same command fails where the table or the sign-off configuration no longer matches the layout. The
check passes on the final layout (top-route-10). A chip whose bumps stand elsewhere must run the top's IR
analysis again with its own feed points.

The 3% static drop allowed a rail is shared as 1% inside the slice and 2% at the top, because the drops of
the two levels add.

.. list-table:: Static IR drop on the workload
   :header-rows: 1
   :widths: 16 10 12 42 20

   * - level
     - rail
     - drop
     - worst cell
     - run
   * - ``csc_slice``
     - VDD
     - 0.60%, 4.2 mV
     - ``clkbuf_0_clk`` at (55.3, 89.9) um, fed at the slice's M6 pins
     - release-1.0
   * -
     - VSS
     - 0.56%, 3.9 mV
     - ``clkbuf_0_clk`` at (55.3, 89.6) um
     - release-1.0
   * - ``csc_top``
     - VDD
     - 1.50%, 10.5 mV
     - ``clkbuf_leaf_317_clk`` at (95.3, 14.6) um, in the south strip
     - release-1.0
   * -
     - VSS
     - 1.69%, 11.9 mV
     - ``clkbuf_leaf_317_clk`` at (95.3, 14.9) um
     - release-1.0

The two levels together drop 2.10% on VDD and 2.25% on VSS against the 3%. Both analyses are static with
ideal supplies at their feed points.


Resets, modes and test
======================

``rst_n`` is the core reset and ``hresetn`` the fabric reset of the AHB-Lite slave. Both are asserted
asynchronously and released through two-flop synchronizers, ``rst_n`` must stay low for at least 16 cycles
of ``clk``, and both clocks must run while either reset is low. The cycle-level behaviour is given in
*Cycle-slip corrector: interface*, sections *Resets*, *Reset behaviour* and *AHB reset windows*, and the
ports in its sections *Top ports* and *Timing at the ports*.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 64

   * - mode
     - ``clk``
     - ``hclk``
     - test pins and use
   * - ``func``
     - 1.0 ns
     - 2.5 ns
     - ``scan_en`` 0, ``test_mode`` 0. Normal operation.
   * - ``bist``
     - 1.0 ns
     - 2.5 ns
     - ``scan_en`` 0, ``test_mode`` 0. A memory BIST run, started over AHB-Lite. The slices hold their
       datapaths in reset and switch the SRAM collars to the BIST inputs.
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` 1, ``test_mode`` 1. Scan shift through the muxed scan flops.

``scan_en`` selects the scan input of every scan flop. ``test_mode`` is static and enables the clock gates
(``csc_clock_gate``) through their test enable, so that every gated register shifts. In func and bist both
must be 0. The tester then holds ``scan_in`` steady, and ``scan_out`` carries no data.

Scan chains
-----------

The chains are stitched in the layout, so the routed netlist is the one to generate patterns from (the RTL
ties ``scan_out`` to 0). Slice s uses the top's chains 6s to 6s + 5, its chain c on ``scan_in[6s + c]`` and
``scan_out[6s + c]``. The top's own chains are 48 to 63. Every slice chain and the top's hclk chain end on a
register that the reset sets. The top's clk chains end on capture, spine and counter registers, and the
four-state reset check on the assembled routed top (5,001 checks, ``scan_out`` among the outputs) found
``scan_out`` known after reset outside shift mode. The lengths are those of the chain files of
top-route-10 (``scan_chains.txt`` of each level).

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 12 12 54

   * - chains
     - clock
     - flops
     - last register
   * - slice chain 0
     - ``clk``
     - 706
     - ``u_trellis.dec_live``
   * - slice chain 1
     - ``clk``
     - 707
     - ``u_output.seen``
   * - slice chain 2
     - ``clk``
     - 704
     - ``r0_live``
   * - slice chain 3
     - ``clk``
     - 703
     - ``u_metric.bm_live``
   * - slice chain 4
     - ``clk``
     - 706
     - ``u_metric.live_3``
   * - slice chain 5
     - ``clk``
     - 707
     - ``u_metric.live_2``
   * - top chains 48, 53, 58
     - ``clk``
     - 901 each
     - spine, capture and output registers
   * - top chains 49 to 52, 54 to 57, 59 to 62
     - ``clk``
     - 902 each
     - spine, capture, output and counter registers
   * - top chain 63
     - ``hclk``
     - 92
     - ``u_ahb.state[1]``

The assembled block has 64 chains and 47,483 scan flops, at most 902 to a chain against the limit of 1,000.
``make gatesim`` on the routed netlists of top-route-10 (release-1.0) shifted every chain of the slice (757
cycles), of the top with stand-ins for the slices and of the assembled top (1,126 cycles each).

Memory BIST
-----------

One controller at mid-spine runs March C− on all 80 macros at once, with a solid and a checkerboard
background (*Cycle-slip corrector: specification*, section *Memory BIST*). A boot test runs as follows, with
the registers of *Cycle-slip corrector: interface*, section *Register map*:

1. Release ``rst_n`` and ``hresetn`` with both clocks running. An access that starts 24 hclk cycles or
   more after ``rst_n`` rises completes normally.
2. Write 1 to ``BIST_CTRL`` (0x020).
3. Read ``BIST_STATUS`` (0x024) until bit 0 (done) is set. Bit 2 (running) is set in the first read.
4. Read bit 1 (fail), the log entries in bits 12 to 8 and the fail count in bits 31 to 16, then the
   entries ``BIST_LOG[0]`` onwards (0x040 + 4i).
5. Write ``PENALTY``, ``SEED`` and ``LAG`` if other values than the reset values are wanted, and start the
   traffic. Each engine acquires again from its next ``cpr_sync``.

From the end of the start write to the first status read that shows done takes 5,153 core cycles, against
the limit of 6,000. This is the figure of the bench run ``test=bist`` in the sign-off bench check
(release-1.0) and of the gate-level BIST run on the assembled routed top (``make gatesim`` in
release-1.0). During the run the FEC and feedback outputs are 0, and configuration and slip counters are
kept.

The fail count adds the number of failing macros of each failing read and saturates at 0xFFFF. The log
keeps the first 16 failing (slice, read) reports in order of arrival.

.. list-table:: A BIST_LOG word
   :header-rows: 1
   :widths: 16 84

   * - bits
     - contents
   * - 31
     - valid
   * - 30:28
     - slice s, instance ``u_slice<s>``
   * - 27:24
     - lowest failing macro: 0 to 7 the lane SRAMs ``u_buffer.u_ram_lane<m>``, 8 and 9 the survivor SRAMs
       ``u_traceback.u_ram_surv_x`` and ``u_ram_surv_y``
   * - 23:16
     - March address of the failing read
   * - 15:10
     - lowest failing bit of the lowest failing macro
   * - 9:0
     - mask of every failing macro of that read, bit m for macro m

For example, the gate-level run with one read bit stuck at 0 (slice 6, macro 3, bit 41) ended with
``BIST_STATUS`` 0x0240_1003, that is done and fail, 16 entries and 576 failing macro reads. Its first entry
reads 0xE300_A408: slice 6, macro 3 (lane 3 of ``u_slice6``), address 0, bit 41, mask 0x008. A mask with
several bits set in one entry points at a fault on a path that those macros share.


Sizes
=====

.. list-table:: Planned and built sizes
   :header-rows: 1
   :widths: 14 22 24 20 20

   * - level
     - planned (specification)
     - corrected plan
     - as built (sign-off placement check)
     - cells as placed
   * - ``csc_slice``
     - 76 x 180 um, 54% utilization
     - 68 x 180 um, sized from the first synthesis
     - 68.148 x 180.090 um, 54.4% utilization (release-1.0)
     - 19,323 standard cells, 10 SRAMs
   * - ``csc_top``
     - about 230 x 802 um
     - about 214 x 802 um, two 68 um slices, the 70 um spine and the margins
     - 214.272 x 802.710 um (release-1.0)
     - 72,932 standard cells, 8 slices
   * - block
     - about 206,000 cells and 80 SRAMs (requirements' estimate)
     -
     -
     - 227,516 standard cells (8 x 19,323 + 72,932), 80 SRAMs

The corrected plan comes from the runs records *First synthesis* and *Top placement*. The cell counts are
the placed cells of the sign-off placement checks in release-1.0 (taps, fill and decap aside). Synthesis
gave 16,461 cells for the slice and 31,901 for the top.


Not run, estimated and open
===========================

These figures are estimates or rest on checks that were not made in full:

- All SRAM timing, the SRAM power, the power of the block and the IR drops rest on the kit's typical-only
  fakeram views (section *SRAMs*).
- The SRAMs have no layout in the kit. They are empty cells in the GDS and black boxes in DRC and LVS.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no
  device. At the top the slices' GDS was traced to their pins and not checked inside.
- The kit has no antenna rules, so no antenna check was run.
- The slice's DRC ran on 36 of its 133 windows (release-1.0). The top's ran on 654 of 1,782 in three
  draws on the final layout (release-1.0, top-drc-3, top-drc-4), and the other 1,128 have not been run.
  Markers in the rules that stock blocks break too (12 rules in the slice, 13 at the top, slice-signoff-7
  and top-signoff-7) are not judged.
- Clock nets with a non-default routing rule were checked against the LEF's spacing, not the rule's.
- The IR analysis is static, and no dynamic drop or electromigration analysis was run.
- Power is analysed on one workload at TT with zero-delay activity, so glitch power is left out.
- Equivalence of both routed levels to the RTL compares with ``scan_en`` and ``test_mode`` at 0 and leaves
  ``scan_out`` out. At the top 5 of 45,901 compare points rest on 20,000 random cycles (release-1.0).
- The crossings check lists the static ``scan_in`` entry with its reason, without verifying it, and does not
  search shift mode. ``rst_n`` and ``hresetn`` are timed by their bound alone, with no port budget.
- The slice's mutant draw set control mutant 106 aside by the sign-off command's rule, without proof, and
  drew another in its place (slice-signoff-7). The rule sets aside mutants that change only a RAM's idle
  pins, unused reads, word order or scan mode.
- Release 1.0's port path figures of 25.1 / 13.2 ps came from the router's timer, which picked another
  reference register than the sign-off command; the sign-off figures were 23.9 / 13.9 ps. ``port-slack`` now
  runs in OpenROAD and agrees with sign-off (runs record *Release 1.1*).

The open items of release 1.4 are these (*Skalica-CSC*, section *What is open*):

- One mutant of the top's draw survives that no test can see at the specified clocks, mutant 18 on the
  armed synchronizer's first stage (runs record *Mutants*), and one of the slice's draw, mutant 23 on the
  traceback's ``start_known``, which no two-state output can show and our four-state reset check catches
  (runs record *Release 1.3*). Release 1.4's draws left the same two (runs record *Release 1.4*).
- The top's bist mode is timed with the slice's func-mode views, since a hardened block has one view a
  corner. The collar paths inside the slices are timed in func and bist by the slice's own sign-off, and
  flat timing met every mode.
- The SRAM timing and power rest on the kit's typical-only fakeram views and abstracts, and the fakeram
  cells are empty in the GDS (section *SRAMs*). The power and the IR drops are therefore estimates.
- The top's DRC judges a draw of 357 of the die's 1,782 windows in each sign-off run, and the slice's 36 of
  133; the rest has not been run on this layout.
- Release 1.1 is not signed off: the sign-off command's goal ``cells_added`` read 1 on its ECO'd top where
  no cell was added, which stays open in ``signoff/pending`` as a fault of the command (tried again as
  eco-retry-2 and eco-retry-3 with the same result). Releases 1.3 and 1.4 have no metal change, so that goal does not apply
  to them.

Pin tables
==========

The tables are generated from the routed DEF of each level by
``make -f flow/Makefile LEVEL=csc_slice pin-table`` and ``LEVEL=csc_top``, and must not be edited by hand.

csc_slice
---------

.. include:: pins_csc_slice.rst

csc_top
-------

.. include:: pins_csc_top.rst


Speed grade 1.1 GHz (release 1.2)
=================================

The 1.1 GHz grade takes release 1.1's place on the chip: the same outline (slice 68.148 x 180.090 um, top
214.272 x 802.710 um), layers, supply grid, bumps and pins, with one pin moved. Its function is release 1.1's
(``ID`` 0x4353_4302), in base layers with spare cells (``doc/spares_csc_slice_1100mhz.csv`` and
``doc/spares_csc_top_1100mhz.csv``). ``make handoff-1100mhz`` writes its views into
``build/1100mhz/handoff``, in the same form as release 1.1's. The figures in this section are from the release
run release-1.2 unless a row names another run.

Pins. ``clk`` enters on the east edge at y = 401.424 um on M6, at the mouth of the channel between slice rows 1
and 2, instead of the south edge. From there the tree reaches the south and north strips alike, where from
the south edge it had to climb the whole spine. Every other pin is where release 1.1 has it.
``doc/pins_csc_top_1100mhz.rst`` is the grade's pin table.

Budgets. The CPR input and slip feedback output budget is 591 ps and the FEC output budget 409 ps, each
counted, as in release 1.1, from the mean clock arrival at our registers. The slice's spine budgets are
364 ps and its remote budgets 636 ps (*Cycle-slip corrector: specification*, section *Speed grade 1.1 GHz*).
AHB-Lite and scan keep release 1.1's.

.. list-table:: Clock arrival at the registers in func mode, 1.1 GHz grade (ps)
   :header-rows: 1
   :widths: 22 10 20 18 30

   * - level and clock
     - corner
     - mean insertion delay
     - skew (latest − earliest)
     - port registers off the mean, at most (limit 45 for clk, 5% of the period)
   * - ``csc_slice``, ``clk``
     - SS
     - 154.1
     - 12.1
     - 5.2
   * - ``csc_slice``, ``clk``
     - FF
     - 95.5
     -
     -
   * - ``csc_top``, ``clk``
     - SS
     - 348.5
     - 66.6
     - 24.4
   * - ``csc_top``, ``clk``
     - FF
     - 233.8
     -
     -

SRAM power. The grade's sign-off adds 0.20 mW to each 128x64, whose Liberty view gives 3.107 mW on the
workload at 909 ps, to reach the assumed 3.3 mW; a 256x32 keeps its Liberty figure (3.099 mW), above the
assumed 2.2 mW. Power on the workload at TT and 909 ps: 420.69 mW for the top with the eight slices at
43.35 mW each. Static IR drop: 0.39% in the slice and 1.93% at the top.

The grade is not signed off yet (*Skalica-CSC*, section *What is open*): both sign-off configurations pass,
and flat timing misses our 25 ps margin on ``cpr_fb_quad[15]`` (22.2 ps) and our 20 ps bound on the FEC
registers' arrival (−22.6 ps) at SS.
