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
