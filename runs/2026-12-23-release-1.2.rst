Release 1.2: the 1.1 GHz speed grade
====================================

This record gives the runs behind release 1.2, release 1.1's function laid out anew for a core clock of
909 ps (specification, section *Speed grade 1.1 GHz*), and the two items of release 1.1's records that were
closed on the way. Every run here is from 2026-12-23. The grade's layouts are in ``build/1100mhz``, the slice
on 4 threads and the top on 8, pinned.

Release 1.1's records
---------------------

eco-unit-1 ran the unit bench of the patched BIST controller (``eco/log_overflow_tb.sv``, ``make
eco-overflow-unit``) and its negative control (``make eco-overflow-late``). The bench compares the log count
and ``log_overflow`` with a model on every clock edge from reset, in five cases, and passes on the patched
copy::

    PASS: log_overflow and log count on their exact edges in 5 cases, 26119 edges

The control routes the drop through one more flop before it sets the bit, and the bench fails it::

    FAIL: pair_overflow, edge 96: log count 16 and log_overflow 0, expected 16 and 1
    FAIL: row_overflow, edge 15735: log count 16 and log_overflow 0, expected 16 and 1
    FAIL: single_overflow, edge 20945: log count 16 and log_overflow 0, expected 16 and 1
    FAIL: 3 misses

The specification does not give the controller's own port timing (two report stages, the registered read
index and read word), so the bench takes those latencies from the RTL and says so. Both targets run in ``make
eco-bench`` and so in CI.

eco-spacing-1 measured the eight places where the metal change's wires stand inside a clock net's doubled
spacing. The table and its reading are in *Cycle-slip corrector: integration notes*, section *Release 1.1:
new wires inside a clock net's spacing*.

Release 1.1 at 909 ps
---------------------

grade-probe-1 timed release 1.1's routed layouts, in the sign-off extraction of release-1.1b, at 909 ps with
the grade's constraints (flat timing, both levels). Setup missed by 63.3 ps, with 1,141 endpoints failing
(TNS −27.6 ns); hold passed at FF (+10.0 ps). By class:

===================================== ========= ===========
class                                 endpoints worst (ps)
===================================== ========= ===========
the metal change's spare flop (top)   1         −63.3
slice trellis (path metrics)          872       −44.7
BIST controller (top)                 1         −39.2
slice branch metrics                  264       −36.1
slice port register ``r0_sym``        1         −7.3
north strip (FEC registers)           2         −5.8
CPR and FEC port paths                0         +1.6 setup, +13.0 hold
===================================== ========= ===========

The slice's own paths, a ripple compare of RVT majority gates in the trellis, lost exactly the 91 ps of
period, and the CPR port paths kept only 1.6 ps against the 25 ps margin, as the plan predicted. The spare
flop and the BIST controller's path are the metal change's logic on spare cells, which the grade, laid out
from the patched RTL, does not have.

Layouts
-------

Each layout starts from release 1.1's netlists (the slice's synthesis is the base's, the top's the patched
copy's) and builds from the floorplan with the grade's constraints. Synthesis was not rerun for the grade, and
no RTL was changed.

=============== ================================================================ ==============================================
layout          change                                                           result (flow's timer, then flat timing on the
                                                                                 flow's own extraction)
=============== ================================================================ ==============================================
grade-slice-1a  constraints at 909 ps; tree LVT as in release 1.1                +26.9 / +8.5 ps, SLVT 5.0%, 6,722 um²
grade-slice-1   constraints at 909 ps; tree SLVT                                 +28.7 / +9.6 ps, SLVT 6.1%, 6,708 um² (base
                                                                                 6,707 um²); insertion 137 to 167 ps at SS,
                                                                                 against 161 to 196 ps
grade-top-1     grade-slice-1's views; tree SLVT; ``clk`` on the south edge      +32.1 / +13.3 ps; flat: port setup 26.4 ps,
                                                                                 port hold 13.8 ps, mean ``clk`` arrival
                                                                                 423.9 ps at SS and 282.9 ps at FF
grade-top-2     as grade-top-1, ``clk`` on the east edge at the channel between  +30.4 / +16.3 ps; flat: port setup 31.8 ps,
                rows 1 and 2 (y = 401.4 um, M6)                                  port hold 20.6 ps, every path +28.7 / +10.3
                                                                                 ps, mean arrival 340.1 ps at SS and 226.1 ps
                                                                                 at FF
=============== ================================================================ ==============================================

Release 1.1's mean ``clk`` arrival in the same measure (grade-probe-1) is 520.2 ps at SS and 329.6 ps at FF.
Threshold voltage alone closed the slice: repair at 909 ps took more LVT and SLVT cells (SLVT 6.1% of the
cells against 2.8%), and the area grew by 1 um². The SLVT tree shortened the top's insertion by about 96 ps at SS, and the mid-height pin by 84 ps
more, so the derates take about 18 ps less from a CPR port path's setup at SS, and about 10 ps less from its hold at
FF, than in release 1.1. grade-top-2 is the grade's layout; grade-top-1 is kept in
this record only.

Sign-off of the first grade layouts
-----------------------------------

grade-slice-signoff-1 (``signoff run signoff/csc_slice_1100mhz.toml -j 6 --record``) failed bench, coverage,
mutants and gatesim: the slice's description had taken the base slice's bench runs, whose fault cases hold no
expected logs in the patched copy's ``bist_results.txt`` ("holds no result for +sram_fault=3:5:17:1,...").
The grade's slice description now takes the patched top's bench runs (``flow/grade_tree.py --runs``), and
grade-slice-fn-1 passed those four checks (bench 15 of 15, gatesim 24 of 24, mutants and coverage). The
whole run grade-slice-signoff-2 (``-j 4 --record``) then gave SIGNOFF PASS with 28 checks: setup +34.8 ps,
hold +9.4 ps, 43.19 mW on the workload at TT and 909 ps, IR 0.38%. Its power read each 128x64 at 3.107 mW
on the workload (2.840 mW at 1.0 GHz), so the addition that brings it to the assumed 3.3 mW is 0.20 mW, not
the 0.18 mW first estimated; grade-slice-power-1 (``--only power --record``) recorded 43.35 mW with it.

grade-top-signoff-1 (``-j 10 --record``) judged grade-top-2 and passed 28 checks: setup +30.5 ps, hold
+16.1 ps, port skew 13.0 ps, mean ``clk`` arrival 345.6 ps at SS and 232.7 ps at FF, 419.09 mW, IR 1.76%.
It failed ``levels`` only because the slice's run had not yet been repeated when it started (the slice's
report then said FAIL). The port paths in the sign-off extraction (``port-slack``) read 30.5 ps of setup and
22.8 ps of hold.

Scan-out after reset
--------------------

The four-state check of the assembled routed grade (``xcheck-gates`` with both netlists) failed: 640 of
5,001 checks, every one ``scan_out`` unknown. The stitching had ended top chain 58 on
``u_bist.g_log[14].entry[16]``, a log register that no reset clears; release 1.1's chains happened to end on
port and spine registers. The grade's ``clk`` chains now must end on a CPR capture, spine stage or FEC
register (``SCAN_CHAIN_ENDS``), and the check passes on the new layout.

That layout (grade-top-3) came out of routing with hold −13.7 ps in the extraction, where global route had
read +18.2 ps: twelve scan-shift paths into the slip counters' registers, whose gated branch clocked 35 to
45 ps after the launching flops. They are register to register, so no threshold swap mends them. A new
stage on the routed database (``flow/hold_eco.tcl``, ``9_hold``) runs hold repair with the extracted wires
and routes again only the nets of the new buffers and of the cells that made room. Its first version locked
every placed cell, and the repair then found no room (RSZ-9913, 0 buffers); with the cells free to move it
added 207 buffers, moved 2 cells and routed 379 nets again, clean, and the flow read hold +16.9 ps and setup
+26.6 ps.

Flat timing on the flow's own extraction of this layout (grade-probe-4) missed two of our margins: the
slip feedback output ``cpr_fb_quad[15]`` read 21.6 ps of setup against 25 ps, and the FEC registers lay
23.8 ps before the mean arrival of every ``clk`` register, against 20 ps. Its tree clocks the south and north
strips' registers 12 to 20 ps before that mean (grade-top-2: 1 to 12 ps). A higher setup target for the
input paths in the threshold stage (45 ps; grade-top-3b) changed neither figure, since the worst path is an
output whose data path had no swap left, and was taken back.

The release run
---------------

release-1.2 cloned commit a510727 into a clean folder beside the locked limits and ran, with an empty HOME,
``make signoff-1100mhz SIGNOFF_JOBS=12`` (18:31 to 19:57 UTC, exit 2), ``make handoff-1100mhz`` (exit 2) and
``make slice-final top-final eco-final`` (exit 0, to 20:11). Both grade layouts came out byte for byte as in
the working tree (top DEF ``ca75d0bf...``, slice DEF ``62b7ba1f...``), and release 1.1's 14 built files byte
for byte as in release-1.1b (slice DEF ``b680ac7d...``, top DEF ``c2fa00ae...``, ECO DEF ``76b5d4c6...``).

The sign-off command in its release form::

    SIGNOFF PASS csc_slice_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csc_top_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``record`` check passed on the top (18 of 18) against the figures of grade-top-signoff-1, which judged the
layout before the chain-end fix, since the figures moved less than its 2% bar (setup slack 30.5 to 27.9 ps).

Our own checks at 909 ps:

======================================== ==================================================================== ======
check                                    result                                                               verdict
======================================== ==================================================================== ======
SRAM setup reserve (``sram-slack``)      worst into a macro 325.6 ps (func) and 369.7 ps (bist) against the   pass
                                         clock at SS, 275.6 and 319.7 ps with the reserve counted out
port paths (``port-slack``)              setup 27.9 ps at SS, hold 20.7 ps at FF (20.4 ps in shift)            pass
floorplan checks                         slice 53.3% placed (55.7% with growth, target 54 ± 2%); chains       pass
                                         706 to 711 (slice) and 92 to 909 (top) flops
SLVT share                               slice 6.1%, top 9.1%, at most 25%                                    pass
flat timing                              setup +22.2 ps, hold +10.0 ps; port paths 22.2 / 17.6 ps; FEC        **fail**
                                         registers −22.6 to +2.1 ps off the block's mean at SS (margin 20)
gate-level scan and BIST                 3 scan-shift runs and 9 BIST runs on the routed netlists              pass
four-state reset check                   RTL, slice netlist, assembled routed top                              pass
spare tables                             slice equal; top differs from the committed table                    **fail**
======================================== ==================================================================== ======

The flat miss is the slip feedback output ``cpr_fb_quad[15]``, whose launch register in the south strip has
no threshold swap left on its data path (the threshold stage left it at 47.8 ps against its 75 ps target for
outputs in the flow's view). Flat timing counts the output's external delay from the register nearest the
mean arrival of every ``clk`` register, the slices' included, and the sign-off timer from the top's own; the
two read 22.2 and 27.9 ps. Why the difference is 5.7 ps here has not been analysed. The FEC registers' spread is
a property of the tree: it clocks the north strip 18.1 ps (mean) before the block's mean at SS.
The committed spare table of the top came from grade-top-2 and was written again from this
layout after the run. ``make handoff-1100mhz`` stopped in the top's first view session::

    handoff_log: FAIL line 21: unparsed: Error: csc_top_view.sdc, 4 couldn't read file
    ".../build/1100mhz/handoff/work/csc_top/csc_top.sdc": no such file or directory

The view constraints are a copy of the level's constraints without driving cells, and the grade's file reads
the base file beside it. The copy now takes both files in turn (``HANDOFF_SDC_FILES``), and handoff-1100mhz-2
wrote and read back every view in the working tree.

Figures
-------

The README's section *Speed grade 1.1 GHz (release 1.2)* sets every figure of release-1.2 beside
release-1.1b's. Release 1.1's figures stand as release-1.1b gave them, since release-1.2 rebuilt its files byte
for byte and its sign-off was not run again.
