Top placement
=============

The top was placed against the slice's LEF abstract and its slow timing view from the slice's placed
database. Eight slices stand in two mirrored columns of four along a 70 um spine, with 32 um strips at the
south (CPR capture and feedback registers, AHB slave) and north (FEC registers). The runs below took the
top from −333 ps to −47 ps at placement.

Causes and fixes
----------------

top-place-2 (−332.6 ps, TNS −6.6 ns). The placer lined up each bus bit's spine stages anywhere between the
capture register and the slice, so that one hop ran 390 um: ``u_south.capture[1976]`` at y = 10 um and its
row 0 stage at y = 400 um (1,252 ps of buffers). The configuration wires to row 3 were 188 ps short.
Fix: each row's stages are held in a region in the spine beside their row, and the configuration passes one
register a row.

top-place-3 to top-place-8 (−441 to −350 ps). Regions for the BIST controller, the register bank and the
AHB slave made things worse: the placer closes a region to every cell outside its group, and the gates of
these blocks, which synthesis names apart from their modules, had to sit outside around their own flops
(``u_bist.log_count`` to ``u_bist.g_log.entry``, −473 ps). The single core-reset register fanned out 400 um
to the BIST controller (−350 ps), the counters took their events straight from row 3 (−207 ps) and the
24-counter read mux ran through the whole register bank in one cycle (−500 ps).
Fix: regions only for the spine stages and port registers, which connect register to register, with 20 um
lanes left free beside them for logic and buffers. The register bank and the BIST controller get their own
first reset stage, each row holds its slices' last reset stage and a register for their slip events (the
counters now count two cycles after the slice output), the counters are read in two steps, and the BIST read
index has its own register.

top-place-12 (−110 ps). Left: the AHB holding registers to the register bank, 290 um, bounded to one core
period. The holding registers are loaded with the request, and the request passes a two-flop synchronizer and
one more register before the word is taken, so the words have two core periods. Fix: their bound is two core
periods, with that reason in the constraints.

top-place-13 (−91.4 ps). Left: row 2's result stages to the FEC registers, across row 3, whose region
closed the spine there to buffers. Fix: row 3 has no region (it keeps only a few flops), and row 2's region
reaches up to the north strip.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - top-place-2
     - −332.6
     - −6,611
     - south capture to row 0 stage
   * - top-place-3
     - −441.5
     - −79,332
     - register bank read mux
   * - top-place-8
     - −349.9
     - −18,410
     - core reset to BIST controller
   * - top-place-12
     - −110.0
     - −276
     - AHB holding registers to register bank
   * - top-place-13
     - −91.4
     - −516
     - row 2 result stage to FEC register
   * - top-place-14
     - −47.3
     - −54
     - ``ahb_hsel`` to ``ahb_hrdata`` (hclk)

Lines from the last report (``make -f flow/Makefile LEVEL=csc_top paths``)::

    worst slack max -47.30
    tns max -53.87
    [INFO RSZ-0034] Found 963 slew violations.

The 963 slew violations in that report are what the repair found before it ran, not what it left. With the
routed slice's views two remained after repair (runs record *Top clock tree and global route*). The top has 113,990 placed cells, of which 61,546 are
repair buffers on the 2,300-bit spine and 20,556 are taps, against a plan of 206,000 cells in all. Clock tree,
routing and extraction have not been run at the top.
