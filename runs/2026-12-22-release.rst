Release 1.0
===========

Release 1.0 is commit 91f0607, the final layout top-route-10 with the sign-off record of its whole runs. We
cloned it into an empty folder and ran, with an empty HOME::

    make signoff SIGNOFF_JOBS=8
    make handoff

The layout was built from the RTL at both levels and came out byte for byte as in the working tree (final
DEF, GDS, netlist, SPEF, LEF and Liberty of both levels; top DEF ``7f732eb327127927...``, slice DEF
``852f12aba0f7fb72...``). ``make signoff`` ran from 11:43 to 13:52 UTC and ``make handoff`` to 13:57 UTC.

Record first
------------

The sign-off command's release form compares its figures with ``runs/signoff.csv``, so the final layout was
first judged by whole runs with ``--record`` in the working tree. slice-signoff-7 passed 28 checks. The top's
run (top-signoff-7) went beside it, so it started before the slice's run had judged the slice GDS: its levels
check failed ("no run of its own has judged this GDS") and its power counted no slice (66.5 mW). Once the
slice's run had passed, top-signoff-7b ran lock, power, levels and goals with ``--record``: levels passed and
power read 381.1 mW with the eight slices. Its goals check errors in a partial run, because the figures it
judges come from checks that did not run. The record (commit 91f0607) holds top-signoff-7's figures and
top-signoff-7b's power. The lesson is the one that the sign-off help gives: the slice whole, then the top.

Sign-off in its release form
----------------------------

::

    SIGNOFF PASS csc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels, and the lock check compared the limits with the specification's.

================================== ============================ ============================
figure                             csc_slice                    csc_top
================================== ============================ ============================
setup at SS, every mode            +44.8 ps                     +23.9 ps
hold at FF, every mode             +9.8 ps                      +11.1 ps
clock insertion delay at SS        201 ps                       540 ps
clock skew at SS                   27.3 ps                      22.1 ps
port registers against their mean  11.7 ps                      11.5 ps
static IR drop, VDD / VSS          0.60% / 0.56%                1.50% / 1.69%
power on the workload at TT        39.33 mW                     381.1 mW (eight slices in)
outline                            12,272.8 um²                 171,998 um²
mutants, all / control             30 of 30, 20 of 20           29 of 30, 20 of 20
DRC windows                        36 of 133                    357 of 1,782
================================== ============================ ============================

Our own scripts
---------------

Every step of ``make signoff`` after the sign-off command passed but flat timing:

- SRAM reserve (slice): into a macro 309.1 ps (func) and 312.4 ps (bist) against the clock at SS, 259.1 and
  262.4 ps with the 50 ps counted out; out of a macro 660.4 ps.
- Top port paths: setup 25.1 ps at SS (``u_south.capture[1134]``), hold 13.2 ps at FF
  (``u_south.capture[264]``), func and bist, on 4,368 endpoints.
- Floorplan checks of both levels (channels 5.96 um, chains of 703 to 707 and 92 to 902 flops) and the SLVT
  share (slice 2.1% of 19,323 cells, top 10.3% of 72,932).
- Scan shift on the routed netlists (slice 757 cycles, top and assembled top 1,126), BIST on the assembled
  routed top (5,153 cycles with no fault, and with the stuck, decoder, transition and coupling cases, 16, 15,
  9 and 12 log entries) and the four-state reset check on the routed slice and the assembled top (5,001
  checks).

Flat timing failed on our margin, as listed in ``signoff/pending``::

    func  slow  setup 26.0 ps ... port paths setup 26.0 ps, port registers -7.1 to +2.3 ps  MET
    func  fast  setup 159.7 ps ... hold 6.9 ps ... port paths hold 6.9 ps, port registers +2.2 to +10.6 ps  VIOLATED

Every mode meets timing in flat timing, and the CPR inputs' hold at FF stays at 6.9 ps against the 10 ps
margin (runs record *CPR input window*).

``make handoff`` wrote 16 files a level (550 MB at the top) and read each back, at each corner.

DRC draws
---------

The top's DRC judges 357 windows of 10 um a run. Besides the release run's draw, two more ran on the same
layout in the working tree (``signoff run signoff/csc_top.toml --only drc --seed 3`` and ``--seed 4``, top-drc-3
and top-drc-4), each passing with no marker outside the stock rules. ``flow/drc_windows.py`` locates each
window of the three draws on the die's grid of 22 by 81:

::

    csc_top (release-1.0): 357 windows, 357 not judged before
    top-drc-3: 357 windows, 182 not judged before
    top-drc-4: 357 windows, 115 not judged before
    distinct windows: 654

So 654 of the 1,782 windows have been judged on the final layout, and the other 1,128 have not been run.

CI (``.ci/run`` in a clean clone of 91f0607, empty HOME) passed in 23.5 minutes.
