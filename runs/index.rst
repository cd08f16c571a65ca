Runs
====

Every run that decided something, in order. Up to placement, timing is the router's estimate at the slow
corner (SS, 0.63 V, 100 C) in func mode with ideal clocks, 5% derates and 30 ps setup uncertainty, hold is not
judged, and the overflow column gives the placer's final density overflow. The slice's sign-off runs give the
sign-off command's figures over every mode and corner with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - both
     - synthesis
     - +0.2 / +0.9 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - slice 16,461 cells, 2,448.5 um²; top 30,600 cells, 4,976.7 um²
     - `first synthesis <2026-12-21-first-synthesis.rst>`_
   * - slice-place-1
     - csc_slice
     - detailed placement
     - +62.4
     - 0
     - not judged
     - 0.099
     - not routed
     - 68.1 x 180.1 um, 52.9% utilization
     - `slice placement <2026-12-21-slice-placement.rst>`_
   * - top-place-2
     - csc_top
     - detailed placement
     - −332.6
     - −6,611
     - not judged
     - 0.095
     - not routed
     - 214.3 x 802.4 um
     - `top placement <2026-12-21-top-placement.rst>`_
   * - top-place-3
     - csc_top
     - detailed placement
     - −441.5
     - −79,332
     - not judged
     - n/a
     - not routed
     - same
     - `top placement <2026-12-21-top-placement.rst>`_
   * - top-place-8
     - csc_top
     - detailed placement
     - −349.9
     - −18,410
     - not judged
     - n/a
     - not routed
     - same
     - `top placement <2026-12-21-top-placement.rst>`_
   * - top-place-12
     - csc_top
     - detailed placement
     - −110.0
     - −276
     - not judged
     - n/a
     - not routed
     - same
     - `top placement <2026-12-21-top-placement.rst>`_
   * - top-place-14
     - csc_top
     - detailed placement
     - −47.3
     - −54
     - not judged
     - 0.095
     - not routed
     - same, 65% utilization with the slices
     - `top placement <2026-12-21-top-placement.rst>`_
   * - bench-mutants-2
     - csc_top
     - sign-off bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants <2026-12-21-mutants.rst>`_
   * - slice-signoff-1
     - csc_slice
     - GDS, whole sign-off run
     - +26.3 (every mode)
     - 0
     - +7.3
     - one gcell edge one track over
     - 0
     - 3,007 um² of cells, 54%
     - `slice sign-off <2026-12-21-slice-signoff.rst>`_
   * - slice-signoff-2
     - csc_slice
     - GDS, whole sign-off run, SIGNOFF PASS
     - +44.6 (every mode)
     - 0
     - +10.1
     - 2 tracks on 2 gcell edges after repair
     - 0
     - 3,003 um² of cells, 54.3%
     - `slice sign-off <2026-12-21-slice-signoff.rst>`_
   * - top-route-1
     - csc_top
     - global route (detailed route not started)
     - −75.0
     - −954
     - +3.0
     - 3,210 tracks on 2,919 edges
     - not routed
     - 162,419 cells
     - `top route <2026-12-21-top-route.rst>`_
   * - slice-signoff-3
     - csc_slice
     - GDS, whole sign-off run, SIGNOFF PASS, recorded
     - +44.6 (every mode)
     - 0
     - +10.1
     - 2 tracks on 2 gcell edges after repair
     - 0
     - 3,003 um² of cells, 54.3%, 39.3 mW
     - `slice sign-off <2026-12-21-slice-signoff.rst>`_
   * - top-route-2
     - csc_top
     - global route; detailed route stopped on slice pins off track
     - −23.2 (global route)
     - n/a
     - −4.9
     - 148 tracks on 148 edges, all with free tracks
     - not routed
     - not counted
     - `top routing and sign-off <2026-12-21-top-signoff.rst>`_
   * - top-route-3
     - csc_top
     - GDS; sign-off slack, electrical
     - +13.2 (flow), sign-off slack pass
     - 0
     - +10.0 (flow)
     - 406 tracks on 406 edges before detailed route
     - 0 router markers
     - 77,066 cells, 20,566 taps, 262,027 fill
     - `top routing and sign-off <2026-12-21-top-signoff.rst>`_
   * - top-route-4
     - csc_top
     - GDS; first whole sign-off run (stopped)
     - +7.5 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 525 tracks on 521 edges before detailed route
     - 0 router markers; deck not completed
     - 76,672 cells, 20,566 taps, 262,662 fill
     - `top routing and sign-off <2026-12-21-top-signoff.rst>`_
   * - slice-signoff-4
     - csc_slice
     - whole sign-off run on the trellis assertion change, SIGNOFF PASS
     - +44.6 (every mode)
     - 0
     - +10.1
     - 2 tracks on 2 gcell edges after repair
     - 0
     - 3,003 um² of cells, 54.3%, 39.3 mW
     - `slice sign-off <2026-12-21-slice-signoff.rst>`_
   * - top-route-5
     - csc_top
     - GDS
     - −23.0 (flow)
     - −1,303 (flow)
     - +20.2 (flow)
     - 341 tracks on 339 edges before repair
     - 0 router markers
     - not judged
     - `top routing and sign-off <2026-12-21-top-signoff.rst>`_
   * - top-route-6
     - csc_top
     - GDS; sign-off checks in part (see record)
     - +1.0 (flow)
     - 0 (flow)
     - +9.1 (flow)
     - 432 tracks on 431 edges before detailed route, all with free tracks
     - 0 router markers
     - 73,897 cells, 20,554 taps, 261,456 fill
     - `top routing and sign-off <2026-12-21-top-signoff.rst>`_
   * - top-signoff-2
     - csc_top
     - chosen sign-off checks on top-route-6
     - −0.4 (sign-off)
     - −0.46
     - met
     - n/a
     - not run
     - IR 1.53% / 1.66%
     - `top routing and sign-off <2026-12-21-top-signoff.rst>`_
   * - top-signoff-3
     - csc_top
     - chosen sign-off checks on top-route-6 with 20 threshold swaps (9_eco)
     - +1.4 (sign-off); +0.1 flat
     - 0
     - +6.0 (sign-off and flat)
     - n/a
     - not run
     - 73,897 cells, SLVT 7.6%
     - `top routing and sign-off <2026-12-21-top-signoff.rst>`_
   * - top-signoff-4
     - csc_top
     - whole sign-off run on the committed layout (top-route-6 with the swaps): SIGNOFF PASS, 29 checks
     - +1.4 (sign-off)
     - 0
     - +6.0 (sign-off)
     - n/a
     - 0 outside the stock rules (357 windows)
     - top cells 9,541.7 um², IR 1.54% / 1.66%, 380.4 mW
     - `whole sign-off of the top <2026-12-22-top-signoff.rst>`_
   * - top-route-7
     - both
     - GDS at both levels; scan chains end on reset registers
     - slice +37.1, top +9.3 (flow)
     - 0
     - slice +10.1, top +6.3 (flow)
     - n/a
     - 0 router markers
     - slice 19,327 kit cells (SLVT 2.0%), top 69,463 (SLVT 8.2%)
     - `whole sign-off of the top <2026-12-22-top-signoff.rst>`_
   * - slice-signoff-5
     - csc_slice
     - whole sign-off run on top-route-7: SIGNOFF PASS, 27 checks
     - +43.7 (sign-off)
     - 0
     - +9.8 (sign-off)
     - n/a
     - 0 outside the stock rules
     - cells 3,014.2 um², IR 0.61% / 0.50%, 39.35 mW
     - `whole sign-off of the top <2026-12-22-top-signoff.rst>`_
   * - top-signoff-5
     - csc_top
     - whole sign-off run on top-route-7: SIGNOFF PASS, 29 checks; flat timing routed_5 met (+2.9 / +1.2)
     - +6.4 (sign-off)
     - 0
     - +4.2 (sign-off)
     - n/a
     - 0 outside the stock rules (357 windows)
     - top cells 9,178.2 um², IR 1.47% / 1.61%, 379.4 mW
     - `whole sign-off of the top <2026-12-22-top-signoff.rst>`_
   * - ECO on top-route-7
     - csc_top
     - ECO from the routed database's timing (port paths to 31 ps setup, 16 ps hold)
     - port paths +31.0 (flow)
     - 0
     - port paths +12.0 (flow)
     - n/a
     - not run
     - flat on the flow's extraction +25.2 / +9.7
     - `CPR input window <2026-12-22-cpr-window.rst>`_
   * - top-route-8
     - csc_top
     - GDS; slice rebuilt with the SRAM reserve in bist; ECO 31 / 16
     - port paths +31.0 (flow)
     - 0
     - port paths +15.4 (flow)
     - n/a
     - 0 router markers
     - flat on the flow's extraction +28.9 / +9.6
     - `CPR input window <2026-12-22-cpr-window.rst>`_
   * - top-route-9
     - csc_top
     - GDS; repair hold margin 14 ps
     - port paths +31.0 (flow)
     - 0
     - port paths +16.0 (flow)
     - n/a
     - 0 router markers
     - flat on the sign-off extraction +28.7 / +5.6, 137 CPR inputs under 10 ps
     - `CPR input window <2026-12-22-cpr-window.rst>`_
   * - top-route-10
     - csc_top
     - GDS, final layout; repair hold margin 19 ps, ECO 31 / 21, 2,932 swaps
     - port paths +26.0 (flow)
     - 0
     - port paths +17.0 (flow)
     - n/a
     - 0 router markers
     - 72,932 kit cells, SLVT 10.3%; flat +26.0 / +6.9, 34 CPR inputs under 10 ps
     - `CPR input window <2026-12-22-cpr-window.rst>`_
   * - top-route-11
     - csc_top
     - GDS; repair hold margin 14 ps, ECO 31 / 18 (not kept)
     - port paths +28.1 (top alone)
     - 0
     - port paths +12.4 (top alone)
     - n/a
     - 0 router markers
     - flat on the sign-off extraction +27.5 / +5.6, 133 CPR inputs under 10 ps
     - `CPR input window <2026-12-22-cpr-window.rst>`_
   * - slice-signoff-6
     - csc_slice
     - whole sign-off run with --record on the slice with the SRAM reserve in bist: SIGNOFF PASS, 28 checks, goals included
     - +44.8 (sign-off)
     - 0
     - +9.8 (sign-off)
     - n/a
     - 0 outside the stock rules
     - cells 3,009.3 um², IR 0.60% / 0.56%, 39.33 mW
     - `CPR input window <2026-12-22-cpr-window.rst>`_
   * - top-signoff-6
     - csc_top
     - sign-off run of the top on top-route-10 with every check but drc, mutants, coverage and gatesim; cut off by the end of its session after 19 checks had passed, so it has no verdict; its extraction served port-slack and routed_10
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - port paths +25.1 / +13.2 (``port-slack``)
     - `CPR input window <2026-12-22-cpr-window.rst>`_
   * - routed_10
     - both
     - flat timing of top-route-10 on both levels' sign-off extraction: every mode met
     - +26.0 (flat)
     - 0
     - +6.9 (flat)
     - n/a
     - n/a
     - 34 CPR inputs under the 10 ps hold margin; port registers within −7.1 to +10.6 ps of the mean
     - `CPR input window <2026-12-22-cpr-window.rst>`_
   * - slice-signoff-7
     - csc_slice
     - whole sign-off run with --record on the rebuilt slice (same files as slice-signoff-6): SIGNOFF PASS, 28 checks
     - +44.8 (sign-off)
     - 0
     - +9.8 (sign-off)
     - n/a
     - 0 outside the stock rules
     - cells 3,009.3 um², IR 0.60% / 0.56%, 39.33 mW
     - `Release 1.0 <2026-12-22-release.rst>`_
   * - top-signoff-7
     - csc_top
     - whole sign-off run with --record on top-route-10: 28 checks passed, levels failed because it ran beside slice-signoff-7 and started before that run had judged the slice, so its power counts no slice
     - +23.9 (sign-off)
     - 0
     - +11.1 (sign-off)
     - n/a
     - 0 outside the stock rules (357 windows)
     - top cells 9,488.9 um², 66.5 mW without the slices
     - `Release 1.0 <2026-12-22-release.rst>`_
   * - top-signoff-7b
     - csc_top
     - power and levels again with --record, after slice-signoff-7: levels passes, power 381.1 mW with the eight slices
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 381.1 mW
     - `Release 1.0 <2026-12-22-release.rst>`_
   * - top-drc-3
     - csc_top
     - DRC alone with --seed 3 on top-route-10
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 outside the stock rules (357 windows, 182 not judged before)
     - 654 distinct windows with release-1.0 and top-drc-4
     - `Release 1.0 <2026-12-22-release.rst>`_
   * - top-drc-4
     - csc_top
     - DRC alone with --seed 4 on top-route-10
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 outside the stock rules (357 windows, 115 not judged before)
     - same
     - `Release 1.0 <2026-12-22-release.rst>`_
   * - release-1.0
     - both
     - clean clone of 91f0607: make signoff and make handoff; SIGNOFF PASS at both levels in the release form, every own script passes but flat timing (hold 6.9 ps against the 10 ps margin)
     - slice +44.8, top +23.9 (sign-off)
     - 0
     - slice +9.8, top +11.1 (sign-off)
     - n/a
     - 0 outside the stock rules
     - same files as top-route-10; IR top 1.50% / 1.69%, 381.1 mW
     - `Release 1.0 <2026-12-22-release.rst>`_
   * - base-route-1
     - both
     - spares and revision ties; slice tree RVT; top to GDS, ECO 31 / 21 ps
     - flow 20.9 (port paths)
     - n/a
     - flow 19.5
     - n/a
     - router 0
     - spares slice 23 groups, top 84
     - `Release 1.1 <2026-12-22-release-1.1.rst>`_
   * - top-timing-1
     - csc_top
     - sign-off slack and clocks alone on base-route-1
     - port paths +19.2 (port-slack)
     - n/a
     - port paths +18.3
     - n/a
     - n/a
     - under the 25 ps port margin
     - same
   * - base-route-2
     - both
     - slice tree LVT; ECO 29 / 16 ps; top spare grid 24 x 36 um
     - flow 29.0 (port paths)
     - n/a
     - flow 18.3
     - n/a
     - router 0
     - slice 23 groups (1.30%), top 90 (1.32%)
     - same
   * - top-timing-2
     - csc_top
     - sign-off slack alone on base-route-2
     - +28.8
     - 0
     - +14.8
     - n/a
     - n/a
     - port-slack 28.8 / 14.8
     - same
   * - flat-base-2
     - both
     - flat timing on slice-signoff-9 and top-timing-2
     - port paths 25.0 (under 25)
     - 0
     - port paths 14.0
     - n/a
     - n/a
     - CPR input hold closed
     - same
   * - slice-signoff-9
     - csc_slice
     - whole sign-off with --record on base-route-2's slice: SIGNOFF PASS, 28 checks
     - +46.5
     - 0
     - +6.5
     - n/a
     - 0 (36 windows)
     - 39.31 mW, IR 0.37%
     - same
   * - base-route-3
     - csc_top
     - ECO setup target 31 ps
     - flow 31.0
     - n/a
     - flow 18.3
     - n/a
     - router 0
     - 2,765 swaps
     - same
   * - top-signoff-8
     - csc_top
     - whole sign-off with --record on base-route-3, stopped after slack for base-route-4
     - +30.6 (port paths)
     - 0
     - +14.2 (port paths)
     - n/a
     - not reached
     - flat-base-3: port setup 25.0 on cpr_fb_quad[24]
     - same
   * - eco-route-1
     - csc_top
     - ECO on base-route-3: 58 edits, 25 nets, each cell at its own pins' centre
     - n/a
     - n/a
     - n/a
     - n/a
     - router 0, 0 antenna
     - 8 spares, 2 spare ties
     - same
   * - eco-signoff-1
     - csc_top_eco
     - whole sign-off with --record on eco-route-1, stopped at the slack failure
     - −36.2 (new flop)
     - −36.2
     - n/a
     - n/a
     - not reached
     - frozen and equivalence passed
     - same
   * - gatesim-eco-1
     - both
     - gate-level runs on eco-route-1 with the patched bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 pass; overflow cases fail on the base
     - same
   * - base-route-4
     - csc_top
     - ECO setup target 33 ps: the 1.1 base
     - flow 33.0
     - n/a
     - flow 18.3
     - n/a
     - router 0
     - 3,120 swaps
     - same
   * - eco-route-2
     - csc_top
     - ECO on base-route-4, cells from the spares nearest the part's centre: release 1.1's top
     - n/a
     - n/a
     - n/a
     - n/a
     - router 0, 0 antenna
     - 8 places inside a clock rule's spacing (warning)
     - same
   * - top-signoff-9
     - csc_top
     - whole sign-off with --record on base-route-4
     - +33.1
     - 0
     - +14.0
     - n/a
     - not finished
     - 21 checks passed; died with the working session, DRC, the constraint audits and the record unfinished; IR 1.39% / 1.60%
     - same
   * - eco-signoff-3
     - csc_top_eco
     - whole sign-off with --record on eco-route-2
     - +29.1
     - 0
     - +13.9
     - n/a
     - not finished
     - 19 checks passed (frozen, equivalence, slack among them); stopped at 23:51 by our memory watch
     - same
   * - flat-base-4
     - both
     - flat timing on slice-signoff-9 and top-signoff-9
     - +25.0 (port paths 25.0, under)
     - 0
     - +10.0 (port paths 13.1)
     - n/a
     - n/a
     - open in signoff/pending
     - same
   * - flat-eco
     - both
     - flat timing on slice-signoff-9 and eco-signoff-3
     - +18.4 (port paths 33.6)
     - 0
     - +10.0 (port paths 13.0)
     - n/a
     - n/a
     - every margin met
     - same
   * - gatesim-eco-2
     - both
     - gate-level runs on eco-route-2 with the patched bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 pass
     - same
   * - handoff-1.1
     - both
     - make handoff with the ECO'd top (eco-route-2)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 files a level, read back; top 563.8 MB
     - same
   * - base-route-5
     - csc_top
     - outputs' setup target 75 ps in the flow's view (ECO and final stages rerun): the 1.1 base
     - flow 33.0
     - n/a
     - flow 18.3
     - n/a
     - router 0
     - 3,124 swaps (4 more, on cpr_fb_quad[24] and [27])
     - same
   * - top-timing-3
     - csc_top
     - sign-off slack alone on base-route-5
     - +33.1
     - 0
     - +14.0
     - n/a
     - n/a
     - same as base-route-4
     - same
   * - flat-base-5
     - both
     - flat timing on slice-signoff-9 and top-timing-3
     - +34.3 (port paths 34.3)
     - 0
     - +10.0 (port paths 13.1)
     - n/a
     - n/a
     - every margin met; the pending row closed
     - same
   * - eco-route-3
     - csc_top
     - ECO on base-route-5 with the same edits (eco/csc_top.changes unchanged)
     - n/a
     - n/a
     - n/a
     - n/a
     - router 0, 0 antenna
     - 8 places inside a clock rule's spacing (warning)
     - same
   * - eco-timing-1
     - csc_top_eco
     - sign-off slack alone on eco-route-3
     - +29.1
     - 0
     - +13.9
     - n/a
     - n/a
     - n/a
     - same
   * - flat-eco-5
     - both
     - flat timing on slice-signoff-9 and eco-timing-1
     - +18.4 (port paths 33.6)
     - 0
     - +10.0 (port paths 13.0)
     - n/a
     - n/a
     - every margin met
     - same
   * - eco-slack-1
     - csc_top_eco
     - make ... eco-slack on eco-timing-1: slack through the 23 routed nets
     - +29.1
     - n/a
     - +49.1
     - n/a
     - n/a
     - tie nets untimed
     - same
   * - top-record-1
     - csc_top
     - --only lock,bench,size,placement,routing,power,slack,constrained,exceptions --record on base-route-5
     - +33.1
     - 0
     - +14.0
     - n/a
     - n/a
     - 9 checks passed, 379.96 mW; record rows written
     - `Release 1.1 <2026-12-22-release-1.1.rst>`_
   * - eco-record-1
     - csc_top_eco
     - the same checks with --record on eco-route-3
     - +29.1
     - 0
     - +13.9
     - n/a
     - n/a
     - 9 checks passed; the ECO's record rows written
     - `Release 1.1 <2026-12-22-release-1.1.rst>`_
   * - release-1.1
     - all
     - clean clone of c4b97af, make signoff SIGNOFF_JOBS=14 and make handoff
     - +46.5 / +33.1 / +29.1
     - 0
     - +6.5 / +14.0 / +13.9
     - n/a
     - 357 of 1,782 windows at the top, clean outside stock rules
     - slice PASS, top PASS, ECO FAIL on goal cells_added (tool, open); own scripts all passed; make signoff exit 2
     - `Release 1.1 <2026-12-22-release-1.1.rst>`_
   * - eco-frozen-1
     - csc_top_eco
     - --only frozen with frozen.except naming spare_g063_tiehi (not committed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - failed: the name matches no change; cells_added still 1
     - `Release 1.1 <2026-12-22-release-1.1.rst>`_
   * - eco-retry-1
     - csc_top_eco
     - --only frozen,goals on the release-1.1 build, tried again (2026-12-23)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - frozen 6 of 6 at 0 changes; cells_added still 1
     - `Release 1.1 <2026-12-22-release-1.1.rst>`_
   * - eco-mut-1
     - csc_top_eco
     - --only lock,design,bench,mutants,coverage with a thirteenth bench run (not committed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - design failed: 13 bench runs, at most 12; stopped
     - `Release 1.1 <2026-12-22-release-1.1.rst>`_
   * - eco-mut-2
     - csc_top_eco
     - --only lock,design,bench,mutants,coverage with n:1:2:8:0 in the every-macro stuck-bit run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 checks passed; mutants 29 of 30 (survivor 18), 20 of 20; mutant 22 caught
     - `Release 1.1 <2026-12-22-release-1.1.rst>`_
   * - ci5
     - both
     - clean clone of 0289e40, .ci/run with an empty HOME
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - CI PASS in 1,398 s, the ECO's bench check included
     - `Release 1.1 <2026-12-22-release-1.1.rst>`_
   * - release-1.1b
     - all
     - clean clone of 0289e40, make signoff SIGNOFF_JOBS=14 and make handoff
     - +46.5 / +33.1 / +29.1
     - 0
     - +6.5 / +14.0 / +13.9
     - n/a
     - 357 of 1,782 windows at the top, clean outside stock rules
     - same files and figures as release-1.1, ECO mutants 29 of 30; slice PASS, top PASS, ECO FAIL on cells_added (tool, open); own scripts all passed; make signoff exit 2
     - `Release 1.1 <2026-12-22-release-1.1.rst>`_
   * - eco-drc-3, eco-drc-4
     - csc_top_eco
     - DRC alone with --seed 3 and --seed 4 on the release's top, side by side at -j 7
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped at about 56 of 357 windows each, for the session's time; no verdict
     - not counted
     - `Release 1.1 <2026-12-22-release-1.1.rst>`_
   * - eco-unit-1
     - csc_top_eco
     - unit bench of the patched BIST controller and its one-cycle-late copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS on the patched copy (5 cases, 26,119 edges); the late copy fails with 3 misses
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - eco-spacing-1
     - csc_top_eco
     - the 8 DRT-9801 places: geometry, toggles, coupling, clock arrivals
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 places found, none couples functional-mode switching into clk; largest share 4.5% of a clock net's load
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - grade-probe-1
     - both
     - flat timing of release 1.1's sign-off extraction at 909 ps
     - −63.3
     - −27,614.5
     - +10.0
     - n/a
     - n/a
     - 1,141 setup endpoints failing; CPR port setup 1.6 ps
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - grade-slice-1a, grade-slice-1
     - csc_slice
     - routed at 909 ps, tree LVT and SLVT
     - +26.9, +28.7 (flow)
     - 0
     - +8.5, +9.6 (flow)
     - n/a
     - clean
     - SLVT 5.0% and 6.1%; grade-slice-1 is the grade's slice
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - grade-top-1, grade-top-2
     - csc_top
     - routed at 909 ps, tree SLVT; clk on the south edge, then on the east edge at mid-height
     - +32.1, +30.4 (flow)
     - 0
     - +13.3, +16.3 (flow)
     - n/a
     - clean
     - flat on the flow's extraction (grade-probe-2, grade-probe-3): port setup 26.4 and 31.8 ps, hold 13.8 and 20.6 ps
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - grade-slice-signoff-1, grade-slice-fn-1, grade-slice-signoff-2, grade-slice-power-1
     - csc_slice_1100mhz
     - sign-off with --record; the bench's runs mended; the power addition mended
     - +34.8
     - 0
     - +9.4
     - n/a
     - clean
     - SIGNOFF PASS, 28 checks (grade-slice-signoff-2); 43.35 mW recorded
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - grade-top-signoff-1
     - csc_top_1100mhz
     - sign-off of grade-top-2 with --record
     - +30.5
     - 0
     - +16.1
     - n/a
     - 357 windows clean
     - 28 passed, levels failed (the slice's report was stale); port-slack 30.5 / 22.8 ps
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - grade-top-3, grade-top-3b
     - csc_top
     - clk chain ends fixed; hold repair on the routed database; an input setup target of 45 ps (taken back)
     - +26.6 (flow)
     - 0
     - +16.9 (flow)
     - n/a
     - clean
     - flat on the flow's extraction (grade-probe-4): cpr_fb_quad[15] setup 21.6 ps, FEC registers −23.8 ps off the mean
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - ci7
     - both
     - clean clone of a510727, .ci/run with an empty HOME
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - CI PASS in 1,939 s (beside release-1.2), the grade's bench and early sign-off included
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - release-1.2
     - all
     - clean clone of a510727: make signoff-1100mhz SIGNOFF_JOBS=12, make handoff-1100mhz, make slice-final top-final eco-final
     - +34.8 / +27.9
     - 0
     - +9.4 / +15.9
     - n/a
     - 357 windows at the top, clean
     - grade slice PASS, grade top PASS; flat timing and the top's spare table failed, make signoff-1100mhz exit 2; handoff exit 2; release 1.1 files the same bytes
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - handoff-1100mhz-2
     - both
     - make handoff-1100mhz in the working tree, after the view constraints were mended
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view of both grade levels written and read back (16 files each); the top's layout rebuilt byte for byte
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - ci8
     - both
     - clean clone of 7835fc5, .ci/run with an empty HOME
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - CI PASS in 1,804 s
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - case-gen-1
     - both
     - model cases: four new cases checked on the model before and after its mends
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - checks fail before the mends (16 wrong sync outputs and 32 false flags; 18 false flags; no lag found), pass after; the 14 earlier cases byte-identical
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - bench-before-1
     - top
     - bench check on the RTL before the mends
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - gap_acquire 64 mismatches and 16 counters, no_pilots 8,476 mismatches; other runs pass
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - live-before-1
     - top
     - live-write bench before and after the mends
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - before: live_seed 4,607, live_window 6,143, gap_acquire 80, no_pilots 8,423 mismatches; after: all pass
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - mut23
     - slice
     - four-state reset check on slice mutant 23
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fails (756 of 5,001 checks); the RTL passes
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - trial-slice-1
     - slice
     - GDS, RTL before the mends, collar select free
     - +30.1 (flow)
     - 0
     - +8.7 (flow)
     - n/a
     - clean
     - width 68.148 um
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - r13-route-1
     - slice
     - detailed route failed
     - n/a
     - n/a
     - n/a
     - n/a
     - DRT-0073 on 5 M6 pins
     - width 69.336 um (54%)
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - r13-route-2
     - slice
     - detailed route failed
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 M6 spacing faults to VDD
     - width 68.796 um
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - r13-route-3
     - both
     - GDS
     - slice +26.6, top +33.0 (flow)
     - 0
     - +11.4, +15.3 (flow)
     - n/a
     - clean
     - slice held at 68.148 um; four-state check of the top failed on three chain ends
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - r13-route-4
     - top
     - GDS, clk chains end on port registers
     - +33.0 (flow)
     - 0
     - +15.9 (flow)
     - n/a
     - clean
     - four-state check passes
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - slice-signoff-r13
     - slice
     - SIGNOFF PASS, 28 checks, --record
     - +35.1
     - 0
     - +11.3
     - n/a
     - 36 of 133 windows
     - 39.44 mW, IR 0.44%, 55.3% used
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - top-signoff-r13
     - top
     - SIGNOFF PASS, 29 checks, --record
     - +29.1
     - 0
     - +15.2
     - n/a
     - 357 of 1,782 windows
     - 380.70 mW, IR 1.51%
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - flat-r13
     - both
     - flat timing on the sign-off extraction
     - +33.1
     - 0
     - +11.3
     - n/a
     - n/a
     - ports 33.1 / 13.8 ps; port registers −11.6 to +10.1 ps (SS)
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - eco-retry-2
     - top
     - release 1.1 rebuilt from 0289e40; frozen and goals of its ECO
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cells_added 1 (open), frozen 6 of 6
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - ahb-wait-1
     - top
     - wait states over 39 phases of hclk
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6 in every access
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - release-1.3
     - both
     - clean clone of fec900e: make signoff and make handoff, empty HOME
     - slice +35.1, top +29.1
     - 0
     - +11.3, +15.2
     - n/a
     - windows as above
     - both SIGNOFF PASS in the release form, every own script passed, exit 0; layouts byte for byte as the working tree
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - ci9
     - both
     - clean clone of fec900e, .ci/run with an empty HOME
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - CI PASS in 996 s
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - case-gen-2
     - top
     - generator check of corr_acquire on the model before the mend
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 sync outputs wrong, 32 false slip flags and 32 feedback pulses; passes on the mended model
     - `Release 1.4 <2026-12-24-release-1.4.rst>`_
   * - corr-before-1
     - top
     - bench check on the RTL before the mend, with corr_acquire
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64 mismatches and 16 counter errors in the reset run; other runs pass
     - `Release 1.4 <2026-12-24-release-1.4.rst>`_
   * - bench-r14-1
     - top
     - bench check on the mended RTL, with corr_acquire
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 of 16 items pass
     - `Release 1.4 <2026-12-24-release-1.4.rst>`_
   * - r14-route-1
     - both
     - GDS of both levels from the mended RTL
     - slice +36.0, top +33.0 (flow)
     - 0
     - slice +7.7, top +16.6 (flow)
     - n/a
     - clean
     - pins as release 1.3
     - `Release 1.4 <2026-12-24-release-1.4.rst>`_
   * - slice-signoff-r14
     - slice
     - SIGNOFF PASS, 28 checks, --record
     - +41.8
     - 0
     - +7.5
     - n/a
     - 36 of 133 windows
     - 39.39 mW, IR 0.40%, 55.1% used
     - `Release 1.4 <2026-12-24-release-1.4.rst>`_
   * - top-signoff-r14
     - top
     - SIGNOFF PASS, 29 checks, --record
     - +26.7
     - 0
     - +15.4
     - n/a
     - 357 of 1,782 windows
     - 380.88 mW, IR 1.54%, 63.0% used
     - `Release 1.4 <2026-12-24-release-1.4.rst>`_
   * - flat-r14
     - both
     - flat timing on the sign-off extraction
     - +29.8
     - 0
     - +10.0
     - n/a
     - n/a
     - ports 29.8 / 19.0 ps; port registers −10.4 to +7.3 ps (SS)
     - `Release 1.4 <2026-12-24-release-1.4.rst>`_
   * - release-1.4
     - both
     - clean clone of a56ad99: make signoff and make handoff, empty HOME
     - slice +41.8, top +26.7
     - 0
     - +7.5, +15.4
     - n/a
     - windows as above
     - both SIGNOFF PASS in the release form, every own script passed, exit 0; layouts byte for byte as the working tree
     - `Release 1.4 <2026-12-24-release-1.4.rst>`_
   * - ci11
     - both
     - clean clone of a56ad99, .ci/run with an empty HOME
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - CI PASS in 952 s
     - `Release 1.4 <2026-12-24-release-1.4.rst>`_
   * - eco-retry-3
     - top
     - release 1.1 built again from 0289e40, frozen and goals of the ECO configuration
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cells_added 1 (tool row open), frozen 6 of 6
     - `Release 1.4 <2026-12-24-release-1.4.rst>`_
