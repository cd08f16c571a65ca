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
- The threshold stage (``flow/eco.tcl``) aims at 31 ps of setup and 16 ps of hold on the port paths in the
  flow's view, and can move a port register's clock leaf where its data path has no swap left.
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
                                                                                   (33.0 / 18.3 ps in the flow); the
                                                                                   final base, judged by top-signoff-9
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
flat port figures move by up to 8 ps between layouts that differ by a few cells. It stays open on the base
(``signoff/pending``).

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

Release 1.0 against the 1.1 base and release 1.1. The base is base-route-4 with the slice of base-route-2;
the release is the same slice with eco-route-2. Sign-off figures are the sign-off command's own, over every
mode at SS (setup) and FF (hold), with its extraction.

========================================= ========================== ========================== ==========================
figure                                    release 1.0                1.1 base                   release 1.1
========================================= ========================== ========================== ==========================
slice sign-off                            PASS (slice-signoff-7)     PASS (slice-signoff-9)     same slice
slice setup / hold                        +44.8 / +9.8 ps            +46.5 / +6.5 ps            same
slice power, IR drop                      39.33 mW, 0.60%            39.31 mW, 0.37%            same
slice clock latency / skew at SS          201 / 27.3 ps              179.7 / 11.9 ps            same
top setup / hold (sign-off)               +23.9 / +11.1 ps           +33.1 / +14.0 ps           +29.1 / +13.9 ps
CPR and FEC port paths (port-slack)       23.9 / 13.9 ps (sign-off   33.1 / 14.0 ps             33.1 / 13.9 ps
                                          timer; 25.1 / 13.2 as
                                          recorded then)
port paths in flat timing                 26.0 / 6.9 ps              25.0 / 13.1 ps             33.6 / 13.0 ps
flat timing, every path                   +26.0 / +6.9 ps            +25.0 / +10.0 ps           +18.4 / +10.0 ps
strips' port registers vs the mean        SS −7.1..+2.3,             SS −13.6..+3.3,            same as the base
                                          FF +2.2..+10.6 ps          FF −4.4..+4.9 ps
spare cells                               none                       slice 253 (1.30%),         8 used, 2 spare ties
                                                                     top 990 (1.32%)
top IR drop, VDD / VSS                    1.50% / 1.69%              1.39% / 1.60%              not analysed apart
top power on the workload                 381.1 mW                   about 380.0 mW (65.5 mW    not analysed apart
                                                                     top cells + 8 x 39.31)
SLVT share, slice / top                   2.1% / 10.3%               2.8% / 10.3%               2.8% / 10.3%
``ID``                                    0x4353_4301                0x4353_4301                0x4353_4302
========================================= ========================== ========================== ==========================

The top's power figure above is the sum of top-signoff-9's instance table plus the slices' own runs, added by
hand; the run's report gives its own figure.

State when this record was written
-----------------------------------

slice-signoff-9 gave SIGNOFF PASS (whole, with --record). top-signoff-9 and eco-signoff-3 (whole, with
--record) had passed every check that had finished: 21 and 19 of them, with DRC, mutants and the record still
running. Their verdicts are not claimed here. No release run of 1.1 (a clean clone, ``make signoff`` and
``make handoff``) has been made, so ``lock`` has passed only in this working copy, and ``make signoff`` has not
been run as one; by the requirements' definition release 1.1 is not signed off. CI (``.ci/run`` on a clean
clone of 67cfafd, empty HOME) passed.

The slice's rows of ``runs/signoff.csv`` were written by slice-signoff-9; they were restored by hand, with the
same values, after an unrelated checkout had reverted the file.
