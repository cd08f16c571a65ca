======================================
Cycle-slip corrector: design review
======================================

Before design work the plan was reviewed against the requirements by
reviewers who had no part in it. They worked concrete cases through it, by
reading and arithmetic with no tool run, and reported only faults they could
show with a failing case. The plan was then fixed. A second review of the
fixed plan found four more cases (S1 to S4), which are fixed in the design
as given in the specification and the interface specification.

Bench runs are named ``test=NAME`` and belong to the top-level testbench.
Every bench run named below passes on the RTL in the sign-off command's bench
check, at both levels. The layout and power findings are covered by run
records of the layout flow, where the table says which have been made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The spine bus did not fit. About 2,300 wires cross the row 0/1
       boundary against about 1,400 tracks in a 40 um spine, and wires over
       the slices could only reach the spine through the 6 um channels.
     - high
     - Spine sized from the bus count at about 34 usable tracks a micron,
       70 um. M7 over the slices carries power.
     - run record of the first top-level global route (no overflow,
       congestion map), not yet run
   * - R2
     - 18 um strips could not bring the CPR and FEC pins in. At 12 pins a
       micron the pins spread over 192 um, and the pins beyond the spine
       needed more sideways tracks than M4 and M6 had.
     - high
     - Pins on alternate M5 and M7 tracks, centred on the spine, and 32 um
       strips.
     - run record of the first top-level global route, with the CPR and
       feedback paths at the slow corner, not yet run
   * - R3
     - A slip that the CPR takes out of its estimate came back about 263
       cycles later as the opposite slip, and was flagged, counted and fed
       back again on every round trip.
     - high
     - The ``in_corr`` marker (``cpr_corr``) on the first cycle carrying the
       CPR's change. That step is forced and not flagged, counted or fed
       back. Amended by S2.
     - ``test=echo``
   * - R4
     - The rotation sign was wrong by 180 degrees for a 1-quadrant slip
       under the usual y = r·e^(−jφ̂), and a testbench from the same text
       would have agreed with it.
     - high
     - The convention is stated once (state q carries j^(−q), the rotator
       multiplies by j^(+q)), and the model and testbench take it from
       there.
     - ``test=slips``
   * - R5
     - With penalties 100 and 200 and pilot costs, the path metric spread
       reached 1,096 and an empty cycle then produced a candidate of 2,119.
       The 12-bit modulo compare chose the worse path and decoded a false
       slip.
     - high
     - The whole branch metric saturates at 1,023, and an empty step uses
       1,023 for every k other than 0, which bounds two candidates to 2,046.
     - ``test=extremes``, with the trellis assertion on the 2,046 bound
   * - R6
     - The register handshake raced the resets. A core reset during a
       write could answer ERROR and still perform the write, a fabric reset
       could write zeros from cleared holding registers, and a read during a
       core reset could return OKAY with 0.
     - high
     - Holding registers without reset, a core side that ignores the request
       until it has seen it low, a fabric reset that holds a raised request,
       and a core-reset flag that ends pending accesses with ERROR. Amended
       by S1 and S4.
     - ``test=core_reset``, ``test=fabric_reset``
   * - R7
     - One lag slip was counted in every window, data symbols were then
       used as pilots, and a second lag slip in the same direction was never
       seen.
     - medium
     - The pilot position is a register that a lag slip moves. The slip is
       flagged and counted once, and symbols are not moved.
     - ``test=lag``
   * - R8
     - Locking onto the first pilot after a reset or BIST was reported as a
       slip in 3 of 4 cases, and the symbols before it left unrotated.
     - medium
     - Acquisition. ``out_valid`` stays low until synced, and the first
       resolved quadrant is loaded without flag, count or feedback.
     - ``test=acquire``, ``test=bist``
   * - R9
     - The feedback round trip depended on the row (263 to 266 cycles).
     - medium
     - Row r gets 6 − 2r balancing stages, so the round trip is 266 for
       every engine.
     - ``test=acquire``
   * - R10
     - SRAM power was counted twice or not at the assumed figure, because
       the Liberty views already give about 2.8 mW a macro.
     - medium
     - The analysis takes the Liberty figure and adds only what brings a
       128x64 up to 3 mW. A 256x32 keeps its Liberty figure. Both go into the
       hand-off.
     - run record *Slice routing and sign-off*: each 128x64 at 2.84 mW by
       Liberty plus 0.16 mW, each 256x32 at its 2.83 mW; the top's power
       analysis is not yet run
   * - R11
     - One feed point a bump misses the top's 2% IR share at about
       2.3 W/mm².
     - medium
     - Every M9 strap crossing under a bump pad is a feed point.
     - top-signoff-1 (runs record *Top routing and sign-off*), with the 390
       feed points of ``doc/csc_top_bumps.csv``: 1.49% on VDD and 1.67% on
       VSS away from the die's south and north edges, 11.0% at the edge rows,
       whose fix has not been judged yet
   * - R12
     - BIST returned only the lowest failing macro of a slice, so a fault
       shared by ten macros logged as one and the count read a tenth of the
       fails.
     - low
     - Each slice returns a 10-bit mask. The count is of failing macro reads,
       and each log entry keeps the mask.
     - ``test=bist_fault``
   * - R13
     - A slice outline sized from synthesized cells routes at 56 to 60%,
       because hold buffers on 668 SRAM inputs and scan-to-route growth add
       8 to 24%.
     - low
     - Outline set from the placed and repaired area (68 × 180 um from the
       first synthesis, in place of the planned 76 × 180 um).
     - run records *Slice placement* (52.9% placed) and *Slice routing and
       sign-off* (54.3% routed)
   * - S1
     - Overlapping resets could deadlock the handshake. A write raises the
       request, ``hresetn`` holds it, and ``rst_n`` comes before the
       acknowledge. After both end the core waits for the request to go low
       and the slave keeps it high. At power-up nothing defined the request
       flop.
     - high
     - The synchronized core-reset flag clears the request whatever
       ``hresetn`` does. The slave treats the core as unavailable until the
       core reports, through a synchronizer, that it has seen the request
       low (armed).
     - ``test=both_resets``
   * - S2
     - ``in_corr`` cancelled the wrong step when the CPR had left an earlier
       slip uncorrected, because the queue of reported slips was out of
       step with the CPR.
     - high
     - No queue. A marked step is forced to the step k* with the smallest
       phase distance d(k), which is the CPR's own change, and is not
       flagged, counted or fed back. The empty-queue error bit is removed.
     - ``test=echo``, with an ignored slip followed by a corrected one and a
       stray marker
   * - S3
     - Whether ``in_sync`` repeats was not defined.
     - medium
     - The CPR repeats ``in_sync`` at every pilot sequence start (127 pilots,
       1,016 valid cycles). The slice uses it only to acquire after reset or
       BIST, and once synced keeps its own pilot position, with the PRBS
       restarting from its seed every 127 pilots.
     - ``test=lag``, ``test=acquire``
   * - S4
     - The core-reset flag was asserted asynchronously into running AHB
       logic.
     - medium
     - The flag (asynchronous set, synchronized release) passes through two
       ordinary ``hclk`` flops before any slave logic uses it, and it is
       held long enough for that copy to see it.
     - the sign-off crossing check (passes on the placed top, 10 of 10 items),
       and ``test=both_resets``,
       ``test=core_reset``

The first review also recomputed these and found them to hold, by arithmetic
only: the delay buffer schedule, the 263-cycle latency on every row, the
traceback read budget (40 of 48 slots), the BIST length, the scan chain
lengths, the SRAM pin budgets with the typical-view derate and the 50 ps
reserve, the add-compare-select loop at the slow corner (about 740 ps, an
estimate), the CPR, feedback, FEC and AHB port budgets with the registers
beside the pins, and the macro fit and orientation in the slice.


Release 1.1: spare cells and the first metal change
===================================================

The plan for release 1.1 (spare cells in both levels, the revision in tie cells, and a metal-only change that
steps the revision and adds ``BIST_STATUS[3]``, ``log_overflow``) was reviewed once, by reading and
arithmetic, against the requirements and the plan. These are its cases and what covers each in the design.
The runs named are in ``runs/index.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Hold can't be mended in metal. Release 1.0's flat timing read 6.9 ps of hold on the CPR inputs against
       the 10 ps margin that ``make signoff`` checks, and the ECO, which adds no cell, could never mend it.
     - high
     - The base closes every margin before its base layers freeze. The slice's clock tree takes the top's
       LVT buffers, so that the block's mean clock arrival, which counts the slices' registers, no longer lies
       6 to 8 ps ahead of the top's own at FF, and the threshold stage balances the port paths at 33 ps of setup
       and 16 ps of hold, the outputs at 75 ps in its own view, since flat timing times them against an
       earlier reference.
     - flat timing on the base and on the release in the release runs (release-1.1 and release-1.1b: CPR
       input hold 13.1 and 13.0 ps, port setup 34.3 and 33.6 ps, every margin met); ``make signoff`` from a
       clean clone failed (exit 2), on the ECO configuration's ``cells_added`` alone, which is open as a fault
       of the command (runs record *Release 1.1*)
   * - E2
     - With 15 entries logged, one row's two slices fail the same read. The second report is dropped, and a
       bit defined as "a report arrives with 16 logged" stays clear.
     - medium
     - The bit is set whenever a failing report is not logged because the log is full, from the same
       saturation condition as the entry count, on the same edge.
     - bench runs ``bist_pair_overflow`` (15+2, set), ``bist_coupling`` (14+2, clear), ``bist_full``
       (exactly 16, clear), ``bist_decoder`` (17, set) and ``bist_clear`` at RTL, in the ECO's sign-off
       configuration; the gate-level runs of the same cases on the ECO'd routed top (gatesim-eco-1, and
       ``gatesim-eco`` in release-1.1); the unit bench of the patched controller, which checks the bit on
       every edge and fails a copy whose bit sets one cycle late (eco-unit-1, ``make eco-bench``)
   * - E3
     - The ECO's route moves neighbouring wires and the ``clk`` trunk up the spine, and so the CPR window,
       with no cell left to win it back.
     - medium
     - The touched nets are routed in a session of their own with every other net held as special wiring,
       and their wiring is spliced into the base's DEF.
     - ``nets_rerouted`` (goal: 25, the touched nets) and ``frozen`` with ``clock_tree`` in the ECO's
       sign-off run (eco-signoff-1, and release-1.1: 23 nets rerouted, clock tree 0 changes); the port paths of
       the release in port-slack and flat timing (release-1.1)
   * - E4
     - A dont_touch spare flop stops the tree builder, and a spare flop with a tied clock breaks its scan
       chain.
     - low
     - Spare flops are scan flops on the ``clk`` tree and in the chains, kept out of the threshold stage by
       name and checked after every legalisation; spare gates are dont_touch.
     - the base's clock tree stage, the scan shift runs through every chain of both levels and of the ECO'd
       top (gatesim-eco-1, and release-1.1), and ``make spare-table``, which fails where a spare differs between
       the placed and the routed DEF
   * - E5
     - (rejected) The ECO's configuration was said to fail ``lock`` for want of a locked limits file of its
       own name.
     - none
     - None: the configuration includes the top's locked limits.
     - the ``lock`` item of the ECO's sign-off run (eco-signoff-1)


Release 1.2: the 1.1 GHz speed grade
====================================

The plan for the grade (release 1.1's function laid out anew at 909 ps) was reviewed once, by reading and
arithmetic. The runs named are in ``runs/index.rst``, and the runs record *Release 1.2* gives their figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - #
     - case
     - severity
     - fix
     - covered by
   * - G1
     - A slice resynthesized and repaired at 909 ps grows past the 1.0 GHz grade's outline. It has about
       40 um² of placed cells to grow by (53.3% placed against 54 ± 2%), and the top lets a slice widen by
       about 0.3 um.
     - medium
     - Threshold swaps first, since they cost no area; synthesis aimed at the new period only where a report
       names the logic. No report named any: the slice closed at 909 ps on release 1.1's synthesis, its
       repair taking more LVT and SLVT cells (SLVT 6.1%), and its placed cells grew by 4 um².
     - the floorplan check on the grade's placed slice (53.3% placed, 55.7% with growth, target 54 ± 2%);
       the outline goals of both grade configurations (12,272.8 um² and 171,998 um², the base's) in
       grade-slice-signoff-2 and release-1.2
   * - G2
     - The CPR window loses 32 ps and the FEC window 50 ps. A mid-height ``clk`` pin gains only about 14 ps of
       CPR setup, because the farthest slice stays about 420 um away and every register carries the
       slice's own 180 ps.
     - high
     - SLVT clock buffers at both levels, and ``clk`` on the east edge at the channel between rows 1 and 2.
       The mean arrival of every ``clk`` register fell from 520.2 to 340.1 ps at SS and from 329.6 to
       226.1 ps at FF, more than the plan's estimate, because the slice's own tree is shorter too (137 to 167 ps at SS in
       the layout's own report, against 161 to 196 ps). The threshold, hold and threshold-swap stages ran again after each tree change, since
       every layout builds from the floorplan.
     - port paths at SS and FF in sign-off (``port-slack``) and in flat timing on each grade layout
       (grade-probe-2, grade-probe-3, release-1.2); the clock arrivals in the integration notes
   * - G3
     - A spine stage in RTL fits the latency budget but adds about 2,240 flops at the top, where the chains
       have room for about 1,380 and there is no spare scan port.
     - medium
     - No RTL change was needed: both levels closed by layout levers alone, and the grade's chains are
       release 1.1's (top 15 of 907 to 909 flops on ``clk``, slice 6 of 706 to 711).
     - chain lengths in the floorplan check of the grade (``make signoff-1100mhz``)
