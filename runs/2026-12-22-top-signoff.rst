Whole sign-off of the top
=========================

top-signoff-4 is the first whole sign-off run of the top on the layout that the committed flow builds
(top-route-6 with the 20 threshold swaps of the 9_eco stage, recorded in *Top routing and sign-off*). Nothing
in the layout, the RTL, the bench or the constraints changed since top-signoff-3; the DRC's pending row was
taken out before the run, since no check was known to fail.

Command, from the project's root, with the routed slice's whole run (slice-signoff-4) in its default folder::

    signoff run signoff/csc_top.toml -j 12 --record

It ran for 58 minutes (3,496 s to the DRC's end) and ended::

    SIGNOFF PASS csc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The DRC took most of it, as before, but at -j 12 its 357 windows ran twelve at a time (3 to 10 minutes each)
where the first whole run had them three at a time beside every other check.

Excerpt of the run's summary lines (the notes are shortened to the ones that qualify a figure)::

    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 79 s
            note: unread inputs that are listed: 7
    PASS  design       14 of 14 items passed, 94 s
    PASS  placement    4 of 4 items passed, 121 s
    PASS  bench        16 of 16 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 197 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  crossings    10 of 10 items passed, 198 s
            note: listed with a reason, and not verified: static/scan_in
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  gatesim      24 of 24 items passed, 488 s
    PASS  rtl          7 of 7 items passed, 491 s
            note: not a full proof: 5 of 45901 compare points rest on 20000 random cycles
    PASS  grid         7 of 7 items passed, 571 s
    PASS  macros       7 of 7 items passed, 600 s
    PASS  power        4 of 4 items passed, 631 s
            note: each csc_slice counts with the 39.34 mW of its own run
    PASS  parasitics   3 of 3 items passed, 651 s
    PASS  electrical   19 of 19 items passed, 655 s
    PASS  slack        63 of 63 items passed, 662 s
            note: timed by the project's Liberty views as given, not flat: csc_slice
    PASS  corners      14 of 14 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 727 s
            note: survivor 18 (all): rtl/csc_sync.sv:10: u_ahb.u_armed_sync.meta stuck at 1
            note: survivor 20 (all): rtl/csc_sram_128x64.sv:28: u_slice6.u_buffer.u_ram_lane0.bist_we stuck at 1
    PASS  lvs          7 of 7 items passed, 940 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
    PASS  ir           2 of 2 items passed, 1334 s
    PASS  routing      6 of 6 items passed, 2781 s
    PASS  exceptions   3 of 3 items passed, 3138 s
    PASS  clocks       24 of 24 items passed, 3139 s
    PASS  constrained  26 of 26 items passed, 3141 s
    PASS  sdc          30 of 30 items passed, 3150 s
    PASS  drc          3 of 3 items passed, 3496 s
            note: the deck ran on 357 of the die's 1782 windows; --seed draws others
            note: 287625 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s

Main figures (report.json of the run; written to ``runs/signoff.csv`` by ``--record``):

==================================== ==========================================================================
figure                               value
==================================== ==========================================================================
setup slack, every mode              +1.4 ps at SS, ``cpr_sym[643]`` to ``u_south.capture[691]`` (func, bist);
                                     TT +99.6 ps, FF +147.1 ps
hold slack, every mode               +6.0 ps at FF, a scan path between two result-stage registers of row 1;
                                     SS +30.9 ps, TT +18.4 ps
recovery                             +949 ps at SS on ``rst_n`` into the core-reset synchronizer
port registers against their mean    13.2 ps at SS (``u_south.capture[1737]``, 527.7 ps against a mean of
                                     541.0 ps), 13.1 ps at FF, at most 50; hclk 1.2 ps, at most 125
clock-pin slew at TT                 34.8 ps, at most 60, on 13,625 pins
slew and capacitance                 276 ps at SS against 320; 4.9 fF against 23.0 fF
static IR drop                       VDD 1.54% (10.7 mV at ``clkbuf_leaf_23_clk``), VSS 1.66% (11.6 mV),
                                     at most 2%, fed at the 390 feed points under the bumps
power on the workload                380.4 mW at TT (the top's own cells with each slice at 39.34 mW)
routing                              0 opens in 78,725 signal nets, 0 shorts, 0 rule violations
DRC                                  no marker outside the 14 stock rules, on 357 windows of 10 um
timed endpoints                      97,059, 13 exceptions covering 1,916 endpoints
==================================== ==========================================================================

A second draw of DRC windows on the same layout (``signoff run signoff/csc_top.toml --only drc --seed 2 -j 10``)
judged the 357 windows of another draw and passed as well, 288,077 markers lying in 16 stock rules. Together the two draws
cover at most 714 of the die's 1,782 windows; the rest have not been run.

The clocks check measures the port registers against the mean arrival at the top's own registers. Flat
timing takes its reference from the mean of every clk register, the slices' included, and there the south
strip's capture registers stand about 70 ps early at SS and 60 ps late at FF (*Top routing and sign-off*):
that window is what leaves flat timing 0.1 ps of setup on the CPR inputs.

Own checks on the same layout
-----------------------------

Run after top-signoff-4 on the committed layout's routed netlists:

* ``make gatesim GATESIM_SLICE=build/csc_slice/final.v GATESIM_TOP=build/csc_top/final.v`` passes: scan shift
  through the slice's 6 chains (756 cycles), through the top's 64 chains with a stand-in for each slice and
  through the 64 chains of the assembled top (1,126 cycles each); BIST on the assembled top in 5,153 core
  cycles with no fault, and in 5,153 with one stuck bit, logged at slice 6, macro 3, bit 41.
* The four-state reset check on the assembled top (``make xcheck-gates`` with both routed netlists, which
  ``make signoff`` now runs) fails as the routed slice alone does: ``scan_out`` is unknown in 270 of 5,001
  checks, core cycles 20 to 289 after reset, because the chains end on flops without a reset. Every other
  output (``fec_*``, ``cpr_fb_*``, ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` in each read) is known in
  every check. The miss is listed in the README.
* Flat timing on this layout is the run ``routed_4`` of *Top routing and sign-off*: setup +0.1 ps at SS in func
  and bist, hold +6.0 ps at FF, shift +4,572.6 ps and +30.5 ps.

Chains that end on reset registers
----------------------------------

The four-state miss above came from the chain ends: bits 2 to 0 of each slice's six scan outputs and the top's
hclk chain (bit 63) stayed unknown until data had flowed through, because those chains ended on delay-line,
traceback and holding registers without a reset. The stitch now takes a list of registers that may end a
chain, for each clock (``SCAN_CHAIN_ENDS`` in the level's settings), and moves the nearest unused one to the
end of each chain. A crossing flop or a synchronizer's second stage is never taken, and too few matches stop
the stage. The slice's chains end on its restart flags (``r0_live``, ``u_metric.live_2``, ``live_3``,
``bm_live``, ``u_trellis.dec_live``) and the output's first-word flag (``u_output.seen``), the top's hclk chain
on ``u_ahb.state[1]``. The slice's chains hold 703 to 707 flops (705 or 706 before).

Both levels were built again from the floorplan with ``make slice-final top-final`` (top-route-7, 8 threads at
the top, 4 at the slice): about 2 minutes for the slice and 10 for the top. A second build in a clean clone
gave the same DEF, GDS, netlist, parasitics and views, byte for byte, at both levels, as did a clean rebuild
of the earlier commit b068ec0 against the layout of top-signoff-4.

=============================== ==================================== ====================================
figure                          before (top-signoff-4 layout)        after (top-route-7)
=============================== ==================================== ====================================
slice, flow timing              setup +38.4 ps, hold +10.7 ps        setup +37.1 ps, hold +10.1 ps
top, flow timing                setup +1.9 ps, hold +9.1 ps          setup +9.3 ps, hold +6.3 ps
router markers                  0 at both levels                     0 at both levels
top kit cells                   73,897                               69,463, SLVT 8.2%
slice kit cells                 19,169                               19,327, SLVT 2.0%
four-state check, slice         fails on scan_out (270 of 5,001)     passes (5,001 checks)
four-state check, assembled     fails on scan_out (270 of 5,001)     passes (5,001 checks)
=============================== ==================================== ====================================

The kit-cell counts of the new layout come from ``make -f flow/Makefile LEVEL=... vt-share``, which counts
every kit cell but taps, fill and decap; the earlier counts come from the records of those runs, by a count
that the repository does not keep, and may not be comparable.

slice-signoff-5 (``signoff run signoff/csc_slice.toml -j 10 --record``, 15 minutes) ended
``SIGNOFF PASS csc_slice: 27 passed``: setup +43.7 ps at SS, hold +9.8 ps at FF, port registers within 8.5 ps
of their mean, IR drop 0.61% on VDD and 0.50% on VSS (at most 1%, both at ``clkbuf_0_clk``), 39.35 mW on the
workload, cell area 3,014.2 um².

top-signoff-5 (``signoff run signoff/csc_top.toml -j 12 --record``, 58 minutes) ended::

    SIGNOFF PASS csc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================== ==========================================================================
figure                               value
==================================== ==========================================================================
setup slack, every mode              +6.4 ps at SS, ``cpr_sym[1407]`` to ``u_south.capture[1527]``;
                                     TT +111.3 ps, FF +157.0 ps
hold slack, every mode               +4.2 ps at FF, ``cpr_sym[51]`` to ``u_south.capture[51]``;
                                     SS +22.1 ps, TT +14.2 ps
port registers against their mean    15.4 ps at SS (``u_north.fec_sym[788]``), 5.9 ps at TT, 5.4 ps at FF,
                                     at most 50; hclk 1.0 ps, at most 125
clock-pin slew at TT                 35.2 ps, at most 60
static IR drop                       VDD 1.47% (10.3 mV), VSS 1.61% (11.3 mV), at most 2%
power on the workload                379.4 mW at TT, each slice at 39.35 mW
routing                              0 opens in 74,292 signal nets, 0 shorts, 0 rule violations
DRC                                  no marker outside the 13 stock rules, on 357 windows of 10 um
cell area of the top's own cells     9,178.2 um² (9,541.7 before)
==================================== ==========================================================================

The worst hold path ends on ``u_south.capture[51]``, one of the registers whose hold buffers the 9_eco stage
turns to SLVT (``flow/csc_top_eco.txt``). The list was made for the earlier layout, where those inputs missed
setup; on this layout they have setup to spare and the swaps only take hold from them. The list has been left
as it is, since every check passes with it.

Flat timing on this layout (``make flat-timing THREADS=3 FLAT_NAME=routed_5``, both netlists with the
parasitics of slice-signoff-5 and top-signoff-5) meets every mode:

====== ====== ============ =========== ===================================================
Mode   Corner Setup slack  Hold slack  worst endpoint
====== ====== ============ =========== ===================================================
func   slow   +2.9 ps      +22.2 ps    setup: ``cpr_sym[1407]`` to ``u_south.capture[1527]``
func   fast   +158.7 ps    +1.2 ps     hold: ``cpr_sym[51]`` to ``u_south.capture[51]``
bist   slow   +2.9 ps      +22.2 ps
bist   fast   +158.7 ps    +1.2 ps
shift  slow   +4,185.4 ps  +22.2 ps
shift  fast   +5,085.8 ps  +1.2 ps
====== ====== ============ =========== ===================================================

The setup path shows the CPR window as before: the capture register is clocked at 494.6 ps at SS against
573.4 ps at the register that sets the input's reference.

The gate-level runs on this layout's routed netlists pass: ``make gatesim`` (scan shift through the slice's 6
chains in 757 cycles, the top's and the assembled top's 64 chains in 1,126 cycles; BIST in 5,153 core cycles
with no fault and with one stuck bit, logged where it was put), and the four-state check on the routed slice
and on the assembled top (5,001 checks each, 369 cycles with valid FEC output, 9 register reads).

The top's placed floorplan check (``make -f flow/Makefile LEVEL=csc_top check``) had not been run by
``make signoff`` and failed on this layout on 48 scan ports, because the layout's repair buffers the nets
between the top's scan ports and the slices' scan pins. It now traces those nets through buffers and
inverters to the one slice pin it expects, passes on this layout (channels 5.96 um, pins, orientation, 16
chains of 92 to 902 flops), and fails on a copy of the placed DEF with two of slice 0's scan inputs swapped.
``make signoff`` runs it at both levels, and the SLVT share check as well.
