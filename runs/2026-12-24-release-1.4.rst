Release 1.4: the forced pilot step and a new layout of both levels
==================================================================

This record gives the runs behind release 1.4: the mend of a step forced by ``in_corr`` on a pilot, the
revision stepped to 0x04, and both levels laid out anew from the mended RTL. Every run here is from
2026-12-24, on the 15-core machine, with the layouts on 4 threads, pinned.

The fault and its case
----------------------

Release 1.3 gave the first valid step the cost of pilot 0 on its one allowed step. A step marked by
``in_corr`` was still forced with a metric of 0 on k*, so where the CPR marked the sync step, pilot 0 was
lost. With a ``cpr_valid`` gap after it, no valid step reached the trellis before the sync step's block was
traced, the four path metrics tied there, and the tie rule rather than any pilot picked the start state. The
next block's pilots then decoded the CPR's offset, and the rotator flagged it as a slip. Every forced step
now takes the pilot cost C(s) of its destination state on the step it allows, in ``csc_branch_metric``, the
reference model and the specification (*Branch metrics*, *Acquisition*, *Slip feedback and the in_corr
marker*). The first valid step's own special case of the score goes, because the forced path no longer reads
the score.

The new case ``corr_acquire`` plays the fault: two resets on eight engines, 20 valid cycles with a few idle
ones before a sync cycle that carries ``cpr_corr`` on both polarizations and no change of the CPR's estimate,
200 idle cycles, then traffic with a pilot in every 8th valid cycle. The sync step falls at 16 places in a
traceback block, and all nine offset pairs appear. The generator's check fails on the model before the mend
(case-gen-2)::

    check corr_acquire: 16 acquisitions, wrong outputs 16 of the marked sync cycles and 0 others, missing
      outputs 0, outputs before the sync 0, slip flags 32, feedback pulses 32, lag flags 0,
      counted X/Y/lag [8, 8, 0]

The counters read 8 and 8, not 16, because the core reset clears them between the two acquisitions; the
flags and feedback pulses show both. The mended model writes the other 18 cases' vectors byte for byte as
before. ``corr_acquire`` runs in the bench's reset run. corr-before-1 ran the sign-off command's bench check
on a copy of the tree with the RTL before the mend: that run failed and the other 15 passed::

    NOTE: case corr_acquire ends at core cycle 18393, 64 mismatches so far
    MISMATCH cycle 413 engine 3 fec_sym lane 0: got a0a0a060 expected 6060a0a0 care ffffffff
    MISMATCH cycle 614 engine 3 fec_slip: got 3 expected 0
    ERROR: counter SLIPS_X of slice 7: read of 170 gave 00000001, expected 00000000

with 16 counter errors in all. On the mended RTL every run passes (bench-r14-1).

Layout
------

r14-route-1 laid out both levels from the mended RTL with the settings of release 1.3 (``make top-final``, 8
minutes). The slice's synthesis grew from 16,963 to 17,085 cells, since the forced path now adds each state's
pilot cost on any of the four steps. The outline, the supply grid and every pin of both levels are as in
release 1.3: the pin tables differ only in their DEF digests. The flow's final reports gave the slice setup
+36.0 ps and hold +7.7 ps, and the top +33.0 and +16.6 ps.

Sign-off of the new layouts
---------------------------

slice-signoff-r14 (``signoff run signoff/csc_slice.toml -j 10 --record``) gave SIGNOFF PASS with 28 checks:
setup +41.8 ps, hold +7.5 ps (FF, func), 39.39 mW on the workload at TT, IR drop 0.40%, clock latency 180.1
ps and skew 15.3 ps at SS, utilization 55.1%, mutants 29 of 30 (survivor 23, as in release 1.3) and 20 of 20,
coverage 100% of lines and branches, DRC on 36 of 133 windows. top-signoff-r14 (``-j 12 --record``) gave
SIGNOFF PASS with 29 checks: setup +26.7 ps, hold +15.4 ps, 380.88 mW, IR drop 1.54%, the ``clk`` registers
at a mean of 492.7 ps at SS with 31.6 ps of skew and the port registers within 12.6 ps of it, utilization
63.0%, mutants 29 of 30 (survivor 18, as before) and 20 of 20, coverage 99.4% of lines and 98.8% of
branches, equivalence with 5 of 45,991 compare points on random cycles, DRC on 357 of 1,782 windows. Both
wrote their figures to ``runs/signoff.csv``. The top's worst setup path is a CPR port path
(``cpr_sym[1105]`` to ``u_south.capture[1201]``), as in release 1.3.

Our own checks on those runs:

- flat timing (flat-r14) met every margin: setup +29.8 ps, hold +10.0 ps over both levels, CPR and FEC port
  paths 29.8 ps of setup and 19.0 ps of hold, the strips' port registers −10.4 to +7.3 ps off the mean
  ``clk`` arrival at SS and −4.9 to +7.8 ps at FF. The slice's worst hold paths alone (7.5 ps) start at
  its ``in_sym`` ports against their budget, which the spine's registers beat inside the top;
- ``port-slack`` read 26.7 ps of setup and 20.2 ps of hold (19.5 ps in shift);
- ``sram-slack``: worst path into a macro 339.6 ps against the clock at SS, out of one 673.3 ps, the collar
  select 353.5 ps, in func and bist alike (289.6, 623.3 and 303.5 ps with the reserve counted out);
- the four-state reset check passed on the RTL, the routed slice and the assembled routed top;
- our gate-level runs passed on the routed netlists: scan shift through the slice's 6 chains, the top's
  64 with slice stand-ins and the assembled top's 64, and nine BIST runs on the assembled top;
- the floorplan checks passed (slice 53.9% placed, 55.5% projected; chains 713 to 717 flops in the slice,
  92 to 909 at the top), as did the SLVT shares (slice 2.1% of 20,037 cells, top 6.7% of 73,458);
- spare tables: slice 23 groups, 253 cells (1.26% of 20,047), every register within 21.1 um of a group;
  top 88 groups, 968 cells (1.32% of 73,466), within 57.9 um.

Release 1.1's open row
----------------------

eco-retry-3 built release 1.1 again from commit 0289e40 (``make slice-final top-final eco-final``) and ran
the sign-off command's ``frozen`` and ``goals`` on the ECO configuration::

    PASS  frozen       6 of 6 items passed, 166 s
    fail cells_added: 1 (at most 0) [open: tool: ...]

The row stays in ``signoff/pending`` for release 1.1, which release 1.4 does not concern, since it has no
metal change. (``goals`` also names three figures that only a whole run measures.)

The release run
---------------

release-1.4 cloned commit a56ad99 into a clean folder beside the locked limits and ran, with an empty HOME,
``make signoff SIGNOFF_JOBS=10`` (15:46 to 16:53 UTC, exit 0) and ``make handoff`` (exit 0, to 16:56). The
sign-off command in its release form gave SIGNOFF PASS on the slice (29 checks) and on the top (30 checks), ``record``
passing 18 of 18 items against slice-signoff-r14 and top-signoff-r14 at each level, and every own script passed::

    SIGNOFF PASS csc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing: PASS
    func  SS setup 4368 endpoints, worst 26.7 ps at u_south.capture[1201]$_DFF_P_/D, at least 25 ps
    func  FF hold 4368 endpoints, worst 20.2 ps at u_south.capture[2174]$_DFF_P_/D, at least 10 ps
    func  collar  353.5 ps against the clock,  303.5 ps with the reserve, holds 50 ps, ...
    PASS: reset_x, 5001 checks over 640 core cycles after reset, 369 with valid FEC output, 9 register reads
    spare_table: 23 groups, 253 cells, 1.26% of 20047 cells
    spare_table: 88 groups, 968 cells, 1.32% of 73466 cells

Gate-level scan shift and all nine BIST runs passed, as did the floorplan checks, the SLVT shares and both
spare tables against the committed ones. The final DEF, GDS and netlist of both levels and the slice's
Liberty came out byte for byte as in the working tree (top DEF ``144a498714882a27...``, slice DEF
``9317fa9c6589caf8...``), so every figure of this record holds for the release. ``make handoff`` wrote 16
views a level and read each back.

ci11 ran ``.ci/run`` on a clean clone of a56ad99 with an empty HOME beside the release run: CI PASS in 952 s.

Not run: the DRC outside the drawn windows, any dynamic power or drop analysis, and an SRAM timing other than
the kit's typical-only views.
