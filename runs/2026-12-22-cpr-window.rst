CPR input window
================

The CPR inputs met setup by 2.9 ps at SS and hold by 1.2 ps at FF in flat timing on top-route-7 (routed_5),
and by 6.4 and 4.2 ps in the top's sign-off (top-signoff-5). The aim of this round was at least 25 ps of setup
and 10 ps of hold on every ``cpr_`` and ``fec_`` port path in every mode, in the top's sign-off and in flat
timing, with the strips' port registers within 20 ps of the mean arrival of every clk register.

What the window is made of
--------------------------

Flat timing now reports every clk register's arrival (``flow/flat_timing.tcl``, midway between early and late)
and the port registers against the mean of all 47,393 of them. On routed_5 it read:

============= ============================ ============================
group         SS                           FF
============= ============================ ============================
mean          536.0 ps                     336.1 ps
CPR inputs    −12.1 to −1.3 ps (2,240)     −1.4 to +6.9 ps
CPR outputs   −10.0 to −0.7 ps (48)        −1.4 to +7.4 ps
FEC outputs   −16.5 to +4.5 ps (2,080)     −1.1 to +7.8 ps
============= ============================ ============================

So the strips already tracked the mean within 17 ps at both corners. The 80 ps at SS that the earlier record
gave is the distance between the capture register's early clock (494.6 ps) and the reference register's late
clock (573.4 ps) on the worst path. Each side carries the 5% derates over the whole insertion delay, and no
pessimism is removed between the reference register and the capture register, so about a tenth of the
insertion delay (54 ps at SS, 34 ps at FF) is lost on every CPR input whatever the tree's balance. The rest of
the window went to hold buffers that repair had sized on estimated wires: on routed_5 the worst setup path
carried four RVT hold buffers (160 ps at SS) where its hold at FF had over 20 ps to spare.

Attempts
--------

1. A shorter tree. With the router's tree builder estimating clock wires on M5 (``set_wire_rc -clock -layer
   M5`` before ``clock_tree_synthesis``) in place of the kit's 51 ohm/um, the top's clock tree stage gave the
   same figures as without it (setup +2.0 ps, hold +0.8 ps, slice clock pins at 331.2 to 378.5 ps at SS).
   The tree builder prices clock trunks by the layers they will be routed on and ignores that setting
   (``tools/README.rst``), so the change was dropped. No other way to shorten the tree was tried: the top's
   registers must arrive with the slices' registers, 200 ps behind the slice pins, so a shorter trunk would
   have gained a tenth of what it saved.
2. An ECO from the routed database (``flow/eco.tcl``). It replaces the fixed list of 20 threshold swaps. Every
   endpoint of a port path under ``ECO_SETUP_TARGET`` at SS gets the cells of its worst path turned to a faster
   Vt while the hold of every endpoint they reach stays at ``ECO_HOLD_TARGET``; one under the hold target gets
   them turned slower while setup holds. Swaps keep footprint and pins, so no wire moves.
3. More hold from repair, and a higher hold target for the ECO: ``HOLD_SLACK_MARGIN`` from 10 to 14 and then
   19 ps, ``ECO_HOLD_TARGET`` from 16 to 21 ps.

=================== =========== =========== ======================== ======================== ====================
layout              repair hold ECO targets flow, port paths after   flat, flow extraction    flat, sign-off
                                            ECO (setup / hold)       (setup / hold)           extraction
=================== =========== =========== ======================== ======================== ====================
top-route-7         10          list of 20  +9.3 / +6.3 (whole top)  n/a                      +2.9 / +1.2
ECO on top-route-7  10          31 / 16     31.0 / 12.0              25.2 / 9.7               not run
top-route-8         10          31 / 16     31.0 / 15.4              28.9 / 9.6               not run
top-route-9         14          31 / 16     31.0 / 16.0              29.9 / 10.6              28.7 / 5.6 (137 < 10)
top-route-10        19          31 / 21     26.0 / 17.0              23.4 / 10.8              26.0 / 6.9 (34 < 10)
=================== =========== =========== ======================== ======================== ====================

top-route-8 onward use the slice rebuilt with the SRAM reserve in bist (slice-signoff-6). The flat figures are
the worst over the CPR inputs; the CPR and FEC outputs kept over 36 ps of setup and 27 ps of hold in every run.

Attempt 2 closed setup: the swaps took the port paths from −9.7 to +31.0 ps in the flow's view with hold kept
at 16 ps, and flat timing read 28.7 ps of setup. Flat timing on the sign-off extraction still read 5.6 ps of
hold, where the flow's own extraction gave 10.6 ps. About 6 ps of that comes from the reference: the top's
own registers arrive 6 to 8 ps after the mean of all clk registers at FF, so the top alone, whose reference
is the register nearest its own mean, reads the CPR inputs' hold that much better than flat timing. The rest
comes from the extraction: with the top's sign-off SPEF and the slice's flow SPEF the worst hold was 6.0 ps,
with the top's flow SPEF and the slice's sign-off SPEF 10.2 ps, and giving the flow's extraction the kit's via
resistances, as sign-off does, moved nothing (10.2 ps).

Attempt 3 aimed the flow's hold 5 ps higher, so that the flat figure would clear 10 ps. It raised the routed
port paths' worst hold from 16.0 to 17.0 ps only, and the higher ECO target held back some setup swaps.
Flat timing on the sign-off extraction then read 26.0 ps of setup and 6.9 ps of hold, with 34 capture
registers under 10 ps against 137 before, and the top alone 25.1 and 13.2 ps. A further layout with repair
at 14 ps and an ECO target of 18 ps (top-route-11) gave 27.5 and 5.6 ps (133 under 10 ps), so top-route-10's
settings were kept.

The 34 registers left are all behind chains of RVT buffers that the ECO did not touch, with 36 to 46 ps of
setup in flat timing. Each needs 1 to 3 ps more hold at FF, and the only cells that keep the footprint are
the faster Vts. A new hold buffer would take a detailed route of the changed nets, and the smallest one
(BUFx2 in SLVT, about 11 ps at FF and 20 ps at SS) would leave some of them under 25 ps of setup. That ECO has
not been written; the shortfall stands in ``signoff/pending`` under ``flat-timing``.

Port registers against the mean
-------------------------------

Flat timing on the final layout (``make flat-timing FLAT_NAME=routed_10``, on the extraction of slice-signoff-6 and
of top-signoff-6, which was cut off before its end but had passed its parasitics check):

============= ============================ ============================ ============================
group         routed_5, SS                 routed_10, SS                routed_10, FF
============= ============================ ============================ ============================
mean          536.0 ps                     538.6 ps                     339.4 ps
top's own     −1.1 ps                      +1.2 ps                      +5.8 ps
slices'       +0.4 ps                      −0.5 ps                      −2.3 ps
CPR inputs    −12.1 to −1.3 ps             −7.1 to +2.3 ps              +2.2 to +7.4 ps
CPR outputs   −10.0 to −0.7 ps             −7.1 to +1.1 ps              +2.4 to +6.7 ps
FEC outputs   −16.5 to +4.5 ps             −6.2 to +0.5 ps              +3.2 to +10.6 ps
============= ============================ ============================ ============================

Before and after
----------------

========================================== ======================== ========================
figure                                     top-route-7              top-route-10
========================================== ======================== ========================
port paths, top alone (setup / hold)       +6.4 / +4.2 ps (whole    +25.1 / +13.2 ps
                                           top, top-signoff-5)      (``port-slack``)
port paths, flat (setup / hold)            +2.9 / +1.2 ps           +26.0 / +6.9 ps
flat timing, every path (setup / hold)     +2.9 / +1.2 ps           +26.0 / +6.9 ps
port registers against the mean            within 17 ps             within 11 ps
threshold swaps in the ECO                 20 (fixed list)          2,932 (chosen on the layout)
SLVT share of the top                      8.2%                     10.3%
========================================== ======================== ========================

The ECO changed nothing in the wiring: the router's check and the sign-off routing check are clean on the
swapped layout. The whole sign-off run of the top on it (top-signoff-7, with top-signoff-7b for power and
levels) passed every check, and so did the release run (runs record *Release 1.0*), which repeated the
port path margins and flat timing above on the same files. What stays open is the flat hold margin above;
every mode meets timing in flat timing and in the top's sign-off.
