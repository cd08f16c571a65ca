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
