Release 1.3: datapath mends and a new layout of both levels
===========================================================

This record gives the runs behind release 1.3: release 1.1's function (``BIST_STATUS[3]``) moved from the
metal change into the RTL, four mends of the slice's datapath, the collar select timed at speed, the revision
stepped to 0x03, and both levels laid out anew. Every run here is from 2026-12-24, on the 15-core machine,
with the layouts on 4 threads, pinned.

The four faults and their cases
-------------------------------

Four faults were seen at ``csc_top``'s ports in simulation. Each now has a case from the reference model that
fails on the RTL before the mend and passes after it. ``gap_acquire`` and ``no_pilots`` run in the project's
bench (one run with the reset cases). ``live_seed`` and ``live_window`` need a register write while the
slices are synced and the CPR has stopped for 40 cycles, which the locked bench does not make (it writes
configuration only before traffic and fails a case whose writes end after traffic starts), so a new own
top-level bench (``tests/live_config_tb.sv``, ``make live-bench``) plays them with the writes listed in
``NAME.live.hex``.

=============== ============================================================= ===================================
case            fault before the mend                                         mend
=============== ============================================================= ===================================
``gap_acquire`` a sync step followed by 200 idle cycles lost pilot 0, so the  the first valid step keeps the cost
                first output came out at quadrant 0 and a false slip followed of pilot 0 on k = 0
``no_pilots``   with pilot costs off, every slip was flagged twice, since     the traceback starts from the tied
                each block was traced from state 0 against its own start      state whose path passes the
                                                                              previous start state
``live_seed``   seeds written while synced were never taken                   a pilot index reloads the seeds
                                                                              between sequences
``live_window`` a window shortened while synced ran on until the 7-bit count  a window ends at the first pilot
                wrapped, so a lag slip went unseen                            whose count reaches the length
=============== ============================================================= ===================================

The generator checks each new case against its expected behaviour before it writes the vectors, and those
checks fail on the reference model before its mend (case-gen-1)::

    check gap_acquire: 16 acquisitions, wrong outputs 16 of the sync cycles and 0 others, missing outputs 0,
      slip flags 32, feedback pulses 32, lag flags 0, counted X/Y/lag [8, 8, 0]
    no_pilots: 18 false flags, one before each injected slip; engine 0 flags X with step 3 at step 256
    live_window: no lag found on any of the 8 engines, 5,772 wrong outputs and 113 false slip flags

``live_seed`` passes on the old model, since only the RTL had that fault; with its seed write withheld from
the model its check fails (4,222 wrong outputs, 123 false flags). The mended model writes the other 14
cases' vectors byte for byte as before, so the mends change no earlier result.

bench-before-1 ran the sign-off command's bench check on a copy of the tree whose three slice files were the
ones before the mend. The run with the new cases failed and every other run passed::

    NOTE: case gap_acquire ends at core cycle 12003, 64 mismatches so far
    NOTE: case no_pilots ends at core cycle 15503, 8476 mismatches so far
    ERROR: counter SLIPS_X of slice 0: read of 100 gave 00000001, expected 00000000

live-before-1 ran the new bench the same way: ``live_seed`` failed with 4,607 mismatches (the first
``cycle 1306 engine 0 fec_slip: got 2 expected 0``) and ``live_window`` with 6,143; ``gap_acquire`` and
``no_pilots`` failed there too (80 and 8,423). On the mended RTL all four pass, each in under a second. The
new bench was also seen to fail on a flipped bit of an expected output, on a live write of ``PENALTY`` into a
case whose vectors do not carry it (2,047 mismatches), on a write that does not land inside its gap, on a
wrong counter and on a hung response.

Mutants. The slice's draw left one survivor, 23: ``u_traceback.choose`` stuck at 1 in the logic of
``start_known``. No two-state output can show it. While the trellis is not live it presents decision 0 for
every state, so after every restart each state's origin is the same, and the first start choice then falls
to the lowest best state whether ``start_known`` is set or not. ``start_known`` keeps the unreset
``last_start`` out of that choice in four-state simulation: with the mutant the four-state reset check
fails (mut23: 756 of 5,001 checks, ``fec_slip`` unknown from core cycle 299), and on the RTL it passes. That
check is ours and is not among the sign-off command's mutant runs, so 23 stays a survivor there.

The collar select
-----------------

The collar select of each slice switches at the start and the end of every BIST run, a cycle before the
macros take their first command from the collar or the function, and func and bist held it by case analysis,
so no at-speed mode timed it. Both levels' constraints now leave it free, and the SRAM reserve covers it.
``make sram-slack`` on the slice's sign-off run (slice-signoff-r13) gives the worst collar-select path of each
mode in full (``sram_collar_paths.rpt``)::

    func  collar  321.7 ps against the clock,  271.7 ps with the reserve, holds 50 ps,
          u_bist.collar_sel$_DFF_P_/QN to u_buffer.u_ram_lane7.u_macro/wd_in[62]
    bist  collar  321.7 ps against the clock,  271.7 ps with the reserve, holds 50 ps, (the same path)

The select drives about 670 mux selects; on its worst path an inverter, a gate, three buffers and the collar's
AND-OR bring it to the macro pin 584 ps after the flop's clock.

Layout
------

trial-slice-1 laid out the slice from the RTL before the mends with the new constraints: setup +30.1 ps and
hold +8.7 ps in the flow's final report, with the slice's width at 68.148 um.

The mends add about 60 um² of cells to the slice after synthesis (16,963 cells against 16,461). At 54% the
floorplan then widened the slice to 69.336 um (r13-route-1) and, after a smaller traceback, to 68.796 um
(r13-route-2): the first would have broken the slice's outline goal (at most 12,400 um²), and either would
have widened the top past its goal of 172,500 um² (171,998 um² at 68.148 um). Both routes also failed on five
of the slice's M6 pins on the east edge, which lie beside the ends of the M6 supply straps: no access point
in r13-route-1, and five M6 spacing faults to ``VDD`` in r13-route-2. At 68.148 um those pins routed clean in
release 1.1 and again in trial-slice-1. The slice's width is now held at that outline (``CORE_WIDTH``), which
keeps every pin of both levels where release 1.1 had it (the pin tables differ only in their DEF digests).
The utilization is then 53.8% placed and 55.3% routed. The floorplan check projects the placed cells to the
route; its growth estimate of 10% gave 56.2% against 54 ± 2%, where the routed slices grew 5.7% (release 1.1,
rebuilt from commit 0289e40) and 6.2% (this layout), so it now takes 7% (55.5%).

The first mended traceback walked from all four states back to the previous start step and grew the
slice's synthesis by 73 um² on its own. Carrying each state's origin forward with the decisions instead, and
choosing a cycle after the block start, brought that to 43 um².

r13-route-3 routed both levels clean: the slice with setup +26.6 ps and hold +11.4 ps, the top with +33.0 and
+15.3 ps, in the flow's final reports. The four-state check on the assembled routed netlists then failed:
111 of 5,001 checks, ``scan_out`` unknown from core cycle 20. Left to the stitching, three top chains ended on
``u_regs.local_word_q[10]``, a slip counter and ``u_bist.slice_fails[22]``, which no reset clears. The base's
``clk`` chains now end on the strips' and spine's port registers, as the 1.1 GHz grade's did, and r13-route-4
laid out the top again (setup +33.0 ps, hold +15.9 ps); the check passes.

Sign-off of the new layouts
---------------------------

slice-signoff-r13 (``signoff run signoff/csc_slice.toml -j 8 --record``) gave SIGNOFF PASS with 28 checks:
setup +35.1 ps, hold +11.3 ps, 39.44 mW on the workload at TT, IR drop 0.44%, mutants 29 of 30 (survivor 23)
and 20 of 20, coverage 100% of lines and branches. top-signoff-r13 (``-j 12 --record``) on r13-route-4 gave
SIGNOFF PASS with 29 checks: setup +29.1 ps, hold +15.2 ps, 380.70 mW, IR drop 1.51%, port skew 14.9 ps,
mutants 29 of 30 (survivor 18, as before) and 20 of 20, coverage 99.4% of lines and 98.8% of branches, DRC on
357 of 1,782 windows. Both wrote their figures to ``runs/signoff.csv``.

Our own checks on those runs: flat timing (flat-r13) met every margin, setup +33.1 ps and hold +11.3 ps over
both levels, CPR and FEC port paths 33.1 ps of setup and 13.8 ps of hold, the strips' port registers −11.6
to +10.1 ps off the mean ``clk`` arrival at SS and −4.4 to +11.4 ps at FF; ``port-slack`` read 29.1 ps of
setup and 16.8 ps of hold; gate-level scan shift and BIST passed on every case.

Release 1.1's open row
----------------------

eco-retry-2 rebuilt release 1.1 from commit 0289e40 (slice, base top and metal change, 10 minutes) and ran the
sign-off command's ``frozen`` and ``goals`` on the ECO configuration: ``cells_added`` still reads 1 for the
spare tie-high that the base holds unconnected, and ``frozen`` passes 6 of 6. The row stays in
``signoff/pending`` for release 1.1; release 1.3 has no metal change.

Register access
---------------

ahb-wait-1 (``make ahb-waits``, ``tests/ahb_wait_tb.sv``) measured the wait states of ``ID`` reads and
``PENALTY`` writes at the ports, with ``clk`` at 1.0 ns and ``hclk`` at 2.5 ns and the CPR side idle, over 39
offsets of ``hclk`` 13 ps apart (the two periods meet at only two phases 0.5 ns apart, so this covers every
phase), 40 accesses each: 6 wait states in every access. The interface's earlier 5 to 7 came from a unit
bench of the slave before the register bank's fetch step.

The release run
---------------

release-1.3 cloned commit fec900e into a clean folder beside the locked limits and ran, with an empty HOME,
``make signoff SIGNOFF_JOBS=10`` (06:15 to 07:20 UTC, exit 0) and ``make handoff`` (exit 0, to 07:22). The
sign-off command in its release form gave SIGNOFF PASS on the slice (29 checks, ``record`` within 2% of
slice-signoff-r13) and on the top (30 checks), and every own script passed::

    SIGNOFF PASS csc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing: PASS
    func  SS setup 4368 endpoints, worst 29.1 ps at u_south.capture[452]$_DFF_P_/D, at least 25 ps
    func  FF hold 4368 endpoints, worst 16.8 ps at u_south.capture[27]$_DFF_P_/D, at least 10 ps
    func  collar  321.7 ps against the clock,  271.7 ps with the reserve, holds 50 ps, ...
    PASS: reset_x, 5001 checks over 640 core cycles after reset, 369 with valid FEC output, 9 register reads
    spare_table: 26 groups, 286 cells, 1.40% of 20404 cells
    spare_table: 90 groups, 990 cells, 1.32% of 74898 cells

Gate-level scan shift (slice, top, assembled top) and all nine BIST runs on the assembled routed netlists
passed, as did the floorplan checks, the SLVT shares and both spare tables against the committed ones. The
final DEF, GDS and netlist of both levels and the slice's Liberty came out byte for byte as in the working
tree (top DEF ``570cfa18ae976e33...``, slice DEF ``2f645042b7571752...``), so every figure of this record
holds for the release. ``make handoff`` wrote 16 views a level and read each back.

ci9 ran ``.ci/run`` on a clean clone of fec900e with an empty HOME beside the release run: CI PASS in 996 s.

Not run: the DRC outside the drawn windows (357 of the top's 1,782, 36 of the slice's 133), any dynamic
power or drop analysis, and an SRAM timing other than the kit's typical-only views.
