Release 1.1: the base with spare cells, and the metal change
=============================================================

This record gives the runs that built and judged the 1.1 base (both levels with spare cells and the revision in
tie cells, laid out anew) and the metal change on it (revision 0x02 and ``BIST_STATUS[3]``, ``log_overflow``).
The aims: every figure of release 1.0 kept, every margin of ``make signoff`` closed on the base before its base
layers freeze (flat timing's 10 ps of hold on the CPR inputs included), and a change made in metal alone.

The base
--------

What changed against release 1.0, and why:

- ``csc_revision``: ``ID[7:0]`` comes from a tie cell a bit. Synthesis (``CSC_KIT_TIES``) keeps the eight
  cells dont_touch; each drives one pin of the read logic, not folded. Both levels' synthesized netlists are
  otherwise the same files as release 1.0's.
- Spare groups (``flow/spares.tcl``) after the first global placement, held by ``flow/spare_hold.tcl``, tabled
  by ``flow/spare_table.py`` (specification, section *Spare cells and metal changes*).
- The slice's clock tree takes the top's LVT buffers (``CTS_BUF_LIST``), see *The CPR window* below.
- The threshold stage (``flow/eco.tcl``) aims at 33 ps of setup (75 ps on outputs, from base-route-5) and
  16 ps of hold on the port paths in the flow's view, and can move a port register's clock leaf where its data
  path has no swap left.
- ``port-slack`` runs in OpenROAD, as sign-off does (below, *The 1.2 ps of release 1.0*).

Layouts, in order (the top on 8 threads, the slice on 4; each builds from the floorplan):

================ ================================================================= ========================================
layout           change                                                            result
================ ================================================================= ========================================
base-route-1     spares, revision ties; slice tree RVT; ECO 31 / 21 ps             ECO left 319 port endpoints under a
                                                                                   target; sign-off timer (top-timing-1):
                                                                                   port setup 19.2 ps, hold 18.3 ps
base-route-2     slice tree LVT; ECO 29 / 16 ps; top spare pitch 24 x 36 um;       ECO: 0 endpoints left (29.0 / 18.3 ps
                 spares stay fixed through the top's region removal                in the flow); top-timing-2: setup
                                                                                   +28.8 ps, hold +14.8 ps; flat timing
                                                                                   (flat-base-2): port setup 25.0 ps
                                                                                   (just under the margin), port hold
                                                                                   14.0 ps
base-route-3     ECO setup target 31 ps (only the ECO and final stages rerun)      ECO: 2,765 swaps, 0 endpoints left
                                                                                   (31.0 / 18.3 ps in the flow); flat
                                                                                   (flat-base-3): port setup 25.0 ps on
                                                                                   the output ``cpr_fb_quad[24]``, port
                                                                                   hold 13.3 ps; port-slack 30.6 / 14.2
base-route-4     ECO setup target 33 ps (only the ECO and final stages rerun)      ECO: 3,120 swaps, 0 endpoints left
                                                                                   (33.0 / 18.3 ps in the flow); flat
                                                                                   (flat-base-4): port setup 25.0 ps
base-route-5     outputs' own setup target, 75 ps in the flow's view               ECO: 3,124 swaps (``cpr_fb_quad[24]``'s
                 (``ECO_OUTPUT_SETUP_TARGET``; only the ECO and final stages       INVx1 to SLVT, ``[27]``'s to LVT), 0
                 rerun; the release run built it from the floorplan)               endpoints left; top-timing-3: +33.1 /
                                                                                   +14.0 ps; flat (flat-base-5): port
                                                                                   setup 34.3 ps, hold 13.1 ps; the
                                                                                   final base
================ ================================================================= ========================================

base-route-1's first try of the top failed in the ECO stage on a missing variable; the stage was rerun
unchanged. In base-route-1 the spare cells of the top's spine moved by up to 0.3 um between placement and
routing (``make spare-table`` failed on 33 of them): the clock tree stage's region removal set the held
groups' cells back to PLACED. base-route-2 leaves spare cells out of that, and the table then matched.

Spare cells (``make spare-table`` on base-route-2 to base-route-4, the same places; ``doc/spares_*.csv``):

========== ======= ====== ======================= ==========================================================
level      groups  cells  share of the level      furthest register from a group's centre (Manhattan)
========== ======= ====== ======================= ==========================================================
csc_slice  23      253    1.30% of 19,513 cells   21.1 um (``u_buffer.lag_line[59]``)
csc_top    90      990    1.32% of 74,839 cells   54.8 um (``g_row[3].u_row.event_lag[1]``, in a slice row's
                                                  spine stage beside the slices)
========== ======= ====== ======================= ==========================================================

The slice's six chains hold 706 to 711 flops with the spare flops stitched in (limit 713 in the plan).

The CPR window
--------------

Release 1.0 read 6.9 ps of hold on the CPR inputs in flat timing, against 13.2 ps for the top alone. Its
record put about 6 ps of that on the reference: flat timing takes the input delays from the mean arrival of
every ``clk`` register, the slices' included, and at FF the slices' registers stood 2.3 ps ahead of that mean
and the top's own 5.8 ps behind it, while at SS the two were within 1.7 ps. The slices' trees were RVT and
the top's LVT, so the two scaled differently between the corners. With the slice's tree in LVT (base-route-2,
slice latency 179.7 ps at SS against 201 ps), flat timing read the CPR inputs' hold at 14.0 ps, where the
sign-off command on the top alone read 14.8 ps: the reference gap is gone. Setup is then what binds, and the
threshold stage's setup target went from 29 to 31 ps (base-route-3) and then 33 ps (base-route-4).

On base-route-3 and base-route-4 flat timing read 25.0 ps of setup (as printed, under the margin by less than
0.05 ps) on the CPR output ``cpr_fb_quad[24]``, where the sign-off command on the top alone read over 30 ps:
the threshold stage had not touched that path, which met its target in the flow's view. In flat timing the
output delay counts from the register nearest the block's mean arrival, ``g_row[2].u_row.g_engine[6].
g_north_of_row.cpr_stage[49]``, whose early arrival (485.6 ps at SS) stands low on its branch, and the
path's INVx1 (RVT) behind the LVT register's output (145 ps of slew) was left slow. On the ECO'd top the
same flat timing read 33.6 ps on every port path: the change moves the mean enough that another register
becomes the reference. Which register is nearest the mean is decided by fractions of a picosecond, and the
arrivals of registers that close to the mean differ by several picoseconds once derated; that makes the
flat port figures move by up to 8 ps between layouts that differ by a few cells.

The top alone times that output against another reference. On base-route-4, read in OpenROAD from
top-signoff-9's netlist and SS parasitics, ``cpr_fb_quad[24]`` had 65.5 ps of setup: its reference,
``g_row[2].u_row.g_engine[4].g_own.g_result_stage.result_stage[105]``, arrived at 551.9 ps with no pessimism to
remove, where flat timing's arrived at 485.6 ps and gave back 25.9 ps. The data path was the same to 0.2 ps.
So the threshold stage, which times the top alone, saw the output 40 ps better than flat timing and left it.
base-route-5 gives outputs a target of their own, 75 ps in the flow's view (``ECO_OUTPUT_SETUP_TARGET``), which
swapped that path's INVx1 to SLVT and ``cpr_fb_quad[27]``'s to LVT, four swaps in all. Flat timing (flat-base-5)
then read 34.3 ps of setup on every port path and 13.1 ps of hold, every mode met, and the row in
``signoff/pending`` was taken out. The sign-off timer on the top alone (top-timing-3) read +33.1 / +14.0 ps, as
on base-route-4.

The 1.2 ps of release 1.0
-------------------------

On release 1.0's layout the sign-off command read +23.9 ps of setup on ``cpr_sym[1038]`` to
``u_south.capture[1134]`` and our ``port-slack`` 25.1 ps on the same extraction. The two path reports, side by
side, differed only in the reference register that ``at_mean_arrival`` picks (the register nearest the mean):
the router's timer, in which ``port-slack`` ran, reads the clock tree up to 0.2 ps apart from OpenSTA's, picked
another register, and that register's late arrival was 1.01 ps earlier; 0.17 ps on the capture clock and
0.03 ps of setup time made up the rest. Derates, pessimism removal, the driving cell, the port's slew and load,
the input delay and the parasitics were the same. ``port-slack`` now runs in OpenROAD; on release 1.0 it then
read 23.9 ps (setup) and 13.9 ps (hold), the sign-off figures, and failed its 25 ps margin as it should.

The metal change
----------------

Synthesis had folded ``log_sum > 16`` into ``log_count``'s next state, so no net carries it.
``flow/eco_map.py`` finds the nets the new logic reads by their function in the routed netlist and proves each
match by enumerating the cone's leaves (``clear``, the sum bits 0 to 2, the carry into bit 3, ``log_count[3]``
and ``[4]``, ``log_sum < 16`` while not cleared, and ``read_index_q[4]``'s inverse). The variant used builds the
overflow flop's next state from them with eight spare cells (a flop, two AO22, two NOR2, an AOI21, an OAI21),
equal to the patched RTL's next state in every state of ``log_count``, reachable or not, so that equivalence
needs no reachability (69,632 of 69,632 allowed cases; the read word's bit 3 in 136 of 136). The revision
moves bit 0's load to a spare tie-low net and bit 1's to a spare tie-high. 58 edits, 25 nets touched.

================ ====================================================================== ================================
ECO layout       mapping rule                                                           result
================ ====================================================================== ================================
eco-route-1      each cell on the nearest free spare of its kind to the centre of the   routed clean (0 router or antenna
                 pins it joins                                                          violations); sign-off (eco-signoff-1):
                                                                                        setup −36.2 ps on ``report_mid[24]``
                                                                                        to the spare flop: the chain ran
                                                                                        between groups 23 um apart four times
eco-route-2      every cell of the part on the free spare of its kind nearest the       routed clean; on base-route-4
                 part's centre (the centres of the existing nets it reads)              (eco-signoff-3): setup +29.1 ps,
                                                                                        hold +13.9 ps, every mode
eco-route-3      the same edits on base-route-5 (``make eco-map`` wrote the same        routed clean; eco-timing-1:
                 ``eco/csc_top.changes``): release 1.1's top                            +29.1 / +13.9 ps; flat
                                                                                        (flat-eco-5): port paths 33.6 /
                                                                                        13.0 ps
================ ====================================================================== ================================

Both routes held every other net as special wiring and spliced the touched nets back. The router warned of 8
places where a new wire stands inside the doubled spacing of a clock net's non-default rule (DRT-9801); its
DRC and the sign-off DRC do not count it.

Gate-level runs on eco-route-1 (gatesim-eco-1) and again on eco-route-2 over base-route-4 (gatesim-eco-2, routed slice netlist, the patched gate-level bench): scan shift
through the slice, the top with stand-ins and the assembled top, and BIST without fault, with a stuck bit,
with decoder, transition and coupling faults, and the four ``log_overflow`` cases (15+2 set, exactly 16 clear,
14+2 clear, 17 set), 12 runs, all passed, with ``ID`` 0x4353_4302. The overflow cases on the base's top, which lacks
the change, failed (bist_pair_overflow, 8 failures).

Figures
-------

Release 1.0 against the 1.1 base and release 1.1. The base is base-route-5 with the slice of base-route-2;
the release is the same slice with eco-route-3. Every 1.1 figure below is from the release run (release-1.1,
below) unless a run is named; release 1.0's are from its release run (runs record *Release 1.0*). Sign-off
figures are the sign-off command's own, over every mode at SS (setup) and FF (hold), with its extraction.

========================================= ========================== ========================== ==========================
figure                                    release 1.0                1.1 base                   release 1.1
========================================= ========================== ========================== ==========================
sign-off, release form                    slice PASS, top PASS       slice PASS, top PASS       ECO'd top FAIL (goal
                                                                                                cells_added, see below)
slice setup / hold                        +44.8 / +9.8 ps            +46.5 / +6.5 ps (lower:    same slice
                                                                     see below)
slice power, IR drop                      39.33 mW, 0.60%            39.31 mW, 0.37%            same
slice clock latency / skew at SS          201 / 27.3 ps              179.7 / 11.9 ps            same
                                                                     (slice-signoff-9)
top setup / hold (sign-off)               +23.9 / +11.1 ps           +33.1 / +14.0 ps           +29.1 / +13.9 ps
CPR and FEC port paths (port-slack)       23.9 / 13.9 ps (sign-off   33.1 / 14.0 ps             33.1 / 13.9 ps
                                          timer; 25.1 / 13.2 as
                                          recorded then)
port paths in flat timing                 26.0 / 6.9 ps              34.3 / 13.1 ps             33.6 / 13.0 ps
flat timing, every path                   +26.0 / +6.9 ps            +34.3 / +10.0 ps           +18.4 / +10.0 ps
strips' port registers vs the mean        SS −7.1..+2.3,             SS −13.6..+3.3,            the same as the base
                                          FF +2.2..+10.6 ps          FF −4.4..+4.9 ps
spare cells                               none                       slice 253 (1.29%),         8 used, 2 spare ties
                                                                     top 990 (1.32%)
top IR drop, VDD / VSS                    1.50% / 1.69%              1.39% / 1.60%              1.39% / 1.60%
top power on the workload                 381.1 mW                   379.96 mW                  379.96 mW
SLVT share, slice / top                   2.1% / 10.3%               2.8% / 10.3%               2.8% / 10.3%
``ID``                                    0x4353_4301                0x4353_4301                0x4353_4302
``make signoff``                          exit 1 (flat hold)         exit 2 (one run for both), the same run
                                                                     on the ECO's cells_added
                                                                     alone
========================================= ========================== ========================== ==========================

The slice's hold is the one figure of release 1.0 that the base does not keep: +6.5 ps against +9.8 ps, still
met. Its worst path is a slice input, ``in_sym[237]`` to ``r0_sym[237]``, timed against the register nearest
the slice's mean arrival; on the LVT tree that capture register clocks 17.4 ps after the reference at FF. In
the top the same paths start at the spine's registers, and flat timing reads every hold path at +10.0 ps or
more.

The first whole runs of the top
-------------------------------

slice-signoff-9 gave SIGNOFF PASS (whole, with --record). top-signoff-9 and eco-signoff-3 (whole, with
--record) ran side by side at ``-j 5``. eco-signoff-3 was stopped at 23:51 UTC by our memory watch, which
stops the ECO's run when less than 1.5 GB is left, after 19 checks had passed; top-signoff-9 had passed 21
checks when the working session ended, and died with it, with DRC, the audits of the constraints and the
record unfinished. An earlier version of this record said both were still running. Neither wrote a verdict
or a record. The slice's rows of ``runs/signoff.csv`` were written by slice-signoff-9; they were restored by
hand, with the same values, after an unrelated checkout had reverted the file.

Records of the final base and the release's top
-----------------------------------------------

A whole top run spends most of its time in three single-threaded audits of the constraints, one a mode, each
about 40 minutes at this size; at ``-j 6`` two ran side by side and the third after them. The record's figures
come from eight checks, so base-route-5 and eco-route-3 were recorded by runs of those checks alone, with
``--record``, side by side at ``-j 6`` and ``-j 5``::

    signoff run signoff/csc_top.toml --only lock,bench,size,placement,routing,power,slack,constrained,exceptions --record
    signoff run signoff/csc_top_eco.toml --only lock,bench,size,placement,routing,power,slack,constrained,exceptions --record

top-record-1 passed 9 checks in 5,516 s (setup +33.1 ps, hold +14.0 ps, 379.96 mW, 97,329 timed endpoints),
eco-record-1 passed 9 in 5,524 s (+29.1 / +13.9 ps, 379.96 mW, 97,332). They wrote the top's rows anew and
the ECO's for the first time (commit c4b97af). Every other check was left to the release run.

The release run
---------------

The release candidate is commit c4b97af. It was cloned into ``/work/rel``, beside the folder that holds the
specification's locked limits so that ``lock`` compares them, and run with an empty HOME and a clean
environment (PATH, the flow's, kit's and Python's locations only)::

    make signoff SIGNOFF_JOBS=14
    make handoff

``make signoff`` ran from 03:51 to 06:25 UTC (2 hours 33 minutes, the build from the RTL included) and exited 2:
its recipe, which runs every step and fails if any fails, failed on the ECO's sign-off run alone. ``make
handoff`` ran to 06:28 UTC and exited 0: 16 files a level, each read back; the top's are the ECO'd top's
(its netlist is the ECO's routed netlist, ``6c62c8e8...``).

The build. Synthesis and layout of both levels and the ECO ran from the RTL in the clone, the top from the
floorplan. These files came out the same byte for byte as in the working tree (MD5): the slice's final DEF
(``b680ac7d...``), GDS, LEF, netlist after synthesis and slow and fast views; the top's final DEF
(``c2fa00ae...``), GDS, routed netlist and netlist after synthesis; the ECO'd top's DEF (``76b5d4c6...``),
GDS and routed netlist; and the patched copy's synthesis. base-route-5 had been built in the working tree by
rerunning only the threshold and final stages, so this is also the check that the committed files rebuild it
from the floorplan.

The sign-off command, in its release form (summary lines of its reports, ``build/signoff/*/report.json``)::

    SIGNOFF PASS csc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (638 s)
    SIGNOFF PASS csc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                (3,262 s)
    SIGNOFF FAIL csc_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults  (3,198 s)

``lock`` passed in all three (``0 of 2 locked files are missing or changed``, ``0 locked limits files of this
name are not included`` at both levels; one item in the ECO's configuration, which takes the top's limits).
``record`` passed in all three: every main figure equal to the recorded one.

================================== ====================== ====================== ======================
figure                             csc_slice              csc_top (base)         csc_top_eco (release)
================================== ====================== ====================== ======================
verdict                            SIGNOFF PASS           SIGNOFF PASS           SIGNOFF FAIL (goals)
checks passed                      29                     30                     30, 1 failed
setup at SS, every mode            +46.5 ps               +33.1 ps               +29.1 ps
hold at FF, every mode             +6.5 ps                +14.0 ps               +13.9 ps
port registers against the mean    6.1 ps (SS)            14.7 ps (SS)           14.7 ps (SS)
clk registers' arrival at SS       (slice-signoff-9:      506.4 to 545.2 ps,     the same tree
                                   179.7 ps, skew 11.9)   mean 521.1 ps
static IR drop, VDD / VSS          0.37% / 0.34%          1.39% / 1.60%          1.39% / 1.60%
power on the workload at TT        39.31 mW               379.96 mW              379.96 mW
outline                            12,272.8 um²           171,998 um²            171,998 um²
mutants, all / control             30 of 30, 20 of 20     29 of 30, 20 of 20     28 of 30, 20 of 20
coverage, lines / branches         100% / 100%            99.4% / 98.7%          99.4% / 98.7%
DRC windows                        36 of 133              357 of 1,782           357 of 1,782
frozen (placement, base layers,    n/a                    n/a                    0 changes each
pins, pin order, outline, clock
tree)
goals                              2 of 2                 3 of 3                 7 of 8: cells_added 1
                                                                                 (at most 0); nets
                                                                                 rerouted 23 (at most 25)
seconds                            638                    3,262                  3,198
================================== ====================== ====================== ======================

The top's survivor is mutant 18, argued undetectable before (runs record *Mutants*). The ECO's draw, on the
patched copy, also left mutant 22: bit 2 of log entry 8 (``u_bist.g_log[8].entry_next``, the mask bit of a
slice's third SRAM) stuck at 0. No bench case reads a ninth log entry with that bit set, so it survives; it
lies in logic that the base shares, and the base's draw did not pick it. It was listed open here: it needed a better
test, written afterwards (section *The second release run*).

The ECO's failed goal is ``cells_added``, at 1. The instance lists of the base's and the release's DEF and
netlist are the same (the frozen check's own dumps list the same 356,664 cells with the same masters and
places, and its placement, base_layers and clock_tree items read 0 changes). The one cell is
``spare_g063_tiehi``: its output is open in the base, as every spare tie-high's is, so the base's netlist
gives it no connection (``TIEHIx1_ASAP7_75t_R spare_g063_tiehi ();``), and once the change connects it to
``eco_g063_hi`` the figure counts it as added. ``frozen.except`` does not reach the figure: eco-frozen-1, with
``except = ["spare_g063_tiehi"]``, failed "1 frozen.except names that match no change" and still read 1. The
goal stays at 0. The row is open in ``signoff/pending`` as a fault of the command, and ``flow/eco_cells.py``
(``make -f flow/Makefile LEVEL=csc_top eco-cells``, in ``make signoff`` from commit 6703c52) stands in: on
the release run's build it read 0 cells added, removed, moved, resized or swapped of 356,664, and on a damaged
copy (``eco-cells-damaged``: one cell renamed, one tie cell resized) it failed with 1 added, 1 removed and 1
resized.

Our own scripts, every step after the sign-off command:

- SRAM reserve (slice): into a macro 401.4 ps (func) and 323.1 ps (bist) against the clock at SS, 351.4 and
  273.1 ps with the 50 ps counted out; out of a macro 671.1 ps.
- Port paths of the base top (``port-slack``): setup 33.1 ps at SS (``u_south.capture[1777]``), hold 14.0 ps
  at FF (``u_south.capture[24]``), func and bist, on 4,368 endpoints; of the release's top 33.1 and 13.9 ps.
- Floorplan checks of both levels: channels between slice rows 5.96 um, 16 chains of 92 to 908 flops at the
  top and 6 of 706 to 711 in the slice; SLVT 2.8% of the slice's 19,565 cells and 10.3% of the top's 74,831.
- Flat timing of the base (both netlists, the sign-off runs' parasitics, every mode at SS and FF): setup
  +34.3 ps, hold +10.0 ps, port paths 34.3 / 13.1 ps, the strips' port registers −13.6 to +3.3 ps (SS) and
  −4.4 to +4.9 ps (FF) from the mean arrival: PASS. Of the release: setup +18.4 ps (bist; +27.7 in func),
  hold +10.0 ps, port paths 33.6 / 13.0 ps, the same arrivals: PASS.
- Gate-level runs on the routed netlists (``gatesim``): scan shift through the slice's 6 chains, the top's 64
  with stand-ins and the assembled top's 64; BIST 5,153 core cycles with no fault, a stuck bit, decoder,
  transition and coupling faults. On the release's top with the patched bench (``gatesim-eco``) the same and
  ``bist_pair_overflow`` (16 entries, ``log_overflow`` 1), ``bist_full`` (16, 0), ``bist_coupling_pair``
  (16, 0) and ``bist_decoder_overflow`` (16, 1): 8 runs on the base and 12 on the release, every one passed,
  with ``ID`` 0x4353_4302 on the release.
- Four-state reset check (``xcheck``): 5,001 checks over 640 core cycles on the RTL, on the routed slice and
  on the assembled top: PASS.
- Spare tables: 23 groups and 253 cells in the slice (1.29% of 19,575 cells, every register within 21.1 um),
  90 groups and 990 cells at the top (1.32% of 74,839, within 54.8 um), each equal to the committed
  ``doc/spares_*.csv``.

Every step passed; ``make signoff`` failed on the ECO's sign-off run alone. ``flow/eco_cells.py`` was not in
the candidate; run afterwards on the clone's build it passed (above).

The touched nets
----------------

``make -f flow/Makefile LEVEL=csc_top eco-slack`` read the release run's ECO sign-off netlist and SS and FF
parasitics in the clone's build, one OpenROAD session a corner, with the slices' views (the script was run from
the working tree's ``flow/``, whose ``eco_slack.tcl`` and Makefile target are the clone's). Slack through each of
the 23 nets that the change routed, func mode (bist reads the same, shift more), the reports'
``build/csc_top_eco/eco_slack_SS.txt`` and ``_FF.txt``::

    func  SS setup  _11289_                       197.1 ps at u_bist.read_index_q[4]$_DFF_P_/QN
    func  SS setup  _18545_                       141.3 ps at rebuffer90580/A
    func  SS setup  _18546_                       159.0 ps at rebuffer90581/A
    func  SS setup  _26460_                       220.1 ps at spare_g075_ao22/A2
    func  SS setup  _26704_                    untimed
    func  SS setup  _26730_                    untimed
    func  SS setup  _28689_                       181.3 ps at spare_g056_nor2/A
    func  SS setup  _28692_                        29.1 ps at spare_g056_ao22/A2
    func  SS setup  _28693_                        34.2 ps at spare_g056_nor2/B
    func  SS setup  _28696_                       126.3 ps at rebuffer94923/A
    func  SS setup  _28697_                        94.5 ps at spare_g056_aoi21/B
    func  SS setup  _28699_                       135.8 ps at spare_g075_nor2/A
    func  SS setup  eco_count_over                 29.1 ps at spare_g075_nor2/B
    func  SS setup  eco_drop                       29.1 ps at spare_g056_oai21/A2
    func  SS setup  eco_g063_hi                untimed
    func  SS setup  eco_low_clear                  34.2 ps at spare_g056_nor2/Y
    func  SS setup  eco_middle_clear               29.1 ps at spare_g075_nor2/Y
    func  SS setup  eco_overflow_d                 29.1 ps at spare_g056_oai21/Y
    func  SS setup  eco_status_bit3               220.1 ps at u_bist.read_word[3]$_DFF_P_/D
    func  SS setup  spare_g056_flop_scan_out      686.9 ps at spare_g075_ao22/B2
    func  SS setup  spare_g056_lo              untimed
    func  SS setup  spare_g070_lo              untimed
    func  SS setup  spare_g075_lo              untimed
    func  SS setup  worst over the 23 touched nets: 29.1 ps

    func  FF hold   _11289_                        49.7 ps at u_bist.report_mid[92]$_DFF_P_/SI
    func  FF hold   _18545_                        61.8 ps at _46870_/A2
    func  FF hold   _18546_                       102.5 ps at _46871_/B2
    func  FF hold   _26460_                       110.7 ps at spare_g075_ao22/A2
    func  FF hold   _26704_                    untimed
    func  FF hold   _26730_                    untimed
    func  FF hold   _28689_                       100.0 ps at _46866_/A
    func  FF hold   _28692_                       108.1 ps at _46870_/A1
    func  FF hold   _28693_                       104.6 ps at _46869_/A
    func  FF hold   _28696_                       128.8 ps at spare_g056_oai21/B
    func  FF hold   _28697_                       100.6 ps at _46866_/B
    func  FF hold   _28699_                       100.1 ps at _46868_/B
    func  FF hold   eco_count_over                142.2 ps at spare_g075_nor2/B
    func  FF hold   eco_drop                      106.8 ps at spare_g056_oai21/A2
    func  FF hold   eco_g063_hi                untimed
    func  FF hold   eco_low_clear                 124.9 ps at spare_g056_nor2/Y
    func  FF hold   eco_middle_clear              142.2 ps at spare_g075_nor2/Y
    func  FF hold   eco_overflow_d                 49.1 ps at spare_g056_oai21/Y
    func  FF hold   eco_status_bit3                71.0 ps at u_bist.read_word[3]$_DFF_P_/D
    func  FF hold   spare_g056_flop_scan_out       49.1 ps at spare_g056_oai21/A1
    func  FF hold   spare_g056_lo              untimed
    func  FF hold   spare_g070_lo              untimed
    func  FF hold   spare_g075_lo              untimed
    func  FF hold   worst over the 23 touched nets: 49.1 ps

The worst setup through the change, 29.1 ps at SS, is the overflow flop's input (``u_bist.report_mid[24]`` to
``spare_g056_flop/D``) and the top's worst path; the worst hold is 49.1 ps. The tie nets carry no timed path.
The clock tree is unchanged: the ECO's ``frozen`` check read 0 changes on ``clock_tree`` (its cells, places and
sinks), and the spare flop was on the tree in the base already.


The second release run
----------------------

Three changes came after the first release run, on 2026-12-23:

- A better bench test for mutant 22. The patched bench had folded the base's two-slice stuck-bit run
  (``3:5:17:1,1:2:40:1``, whose ninth log entry is slice 1 with its third SRAM failing) into ``bist_clear``,
  where slice 0's faults move that entry to slice 3. No run then left a ninth entry from slice 1 with mask
  bit 2 set; the mutant sits on slice 1's term of ``u_bist.g_log[8].entry_next`` (a 25-bit ``$or`` whose top
  bit is slice 1's number). A thirteenth run was refused by the design check (``bench/runs: 13 runs (at most
  12)``, eco-mut-1), so the every-macro stuck-bit run of slice 6 now also has ``n:1:2:8:0``: slice 1 lane 2
  reads 0 at 0x08, which fails bg0 M2 there in the same cycle as slice 6. Slice 1 ranks first and becomes
  entry 8 (``0x9208_0004``), and slice 6 keeps the other fifteen entries (model: status ``0x1b07_100b``).
  eco-mut-2 (the ECO configuration, lock, design, bench, coverage and mutants at -j8): 29 of 30 caught and
  20 of 20 in control, mutant 22 caught by that run; coverage 99.4% / 98.7%.
- The ``cells_added`` row of ``signoff/pending`` had a key of the project's own, so the command did not take
  it as the open item it is; it is now keyed ``csc_top_eco:goals:cells_added``, and the command prints the
  failed item with ``[open: tool: ...]``. Tried again on the same build (eco-retry-1, ``--only
  frozen,goals``): ``cells_added`` 1, ``frozen`` 6 of 6 items at 0 changes. A start of
  ``build/csc_top/final.odb`` in place of the DEF cannot be read by the command's OpenROAD (``incompatible
  database schema revision 0.139 > 0.129``), so that was not committed.
- CI runs the bench check of the ECO configuration on the patched copy (``make eco-bench``).

The partition views were looked at again against the closing notes' warning that a view written with several
corners loaded gets the slow delays: ``make ... views`` writes each corner in a session of its own with only
that corner's Liberty read (``LIB_CORNER``), from constraints without driving cells. In the slice's views the
cell_rise tables' median reads 348 ps (slow), 242 ps (typical) and 183 ps (fast).

The release candidate is commit 0289e40, cloned into ``/work/rel`` beside the locked limits and run as before,
with an empty HOME: ``make signoff SIGNOFF_JOBS=14`` from 07:39 to 10:22 UTC (2 hours 43 minutes; a CI run
shared the machine for its first 23 minutes), exit 2, and ``make handoff`` to 10:26, exit 0 (16 files a
level, each read back). The 14 built files named in *The release run* came out with the same MD5 sums as in
the working tree and in release-1.1 (slice DEF ``b680ac7d...``, top DEF ``c2fa00ae...``, ECO DEF
``76b5d4c6...``, ECO netlist ``6c62c8e8...``, the patched copy's synthesis ``d8b5b565...``). The summary
lines::

    SIGNOFF PASS csc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL csc_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
            fail cells_added: 1 (at most 0) [open: tool: ...]

Every figure in the reports equals release-1.1's but two: the simulation time, and the ECO's
``mutants_percent``, 96.7 (29 of 30, survivor 18) against 93.3. ``lock`` and ``record`` passed in all three.
The release form admits no open item, so the ECO's configuration still fails. Our own scripts all passed
with release-1.1's figures: SRAM reserve 401.4 / 323.1 / 671.1 ps; port paths 33.1 / 14.0 ps on the base and
33.1 / 13.9 ps on the release; flat timing of the base +34.3 / +10.0 ps (ports 34.3 / 13.1 ps) and of the
release +18.4 / +10.0 ps (ports 33.6 / 13.0 ps), arrivals −13.6 to +3.3 ps (SS) and −4.4 to +4.9 ps (FF);
8 gate-level runs on the base and 12 on the release; xcheck three times; spare tables; ``eco-cells`` (the
same cells, masters and places); floorplan checks and SLVT 2.8% / 10.3%.

CI (``.ci/run`` with an empty HOME, a clean clone of 0289e40) passed in 1,398 s, with the ECO's bench check
(16 of 16 items, 82 s).
