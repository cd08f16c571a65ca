Top clock tree and global route
===============================

The top was placed again against the routed slice's abstract and views and taken through its clock tree and
global route (``make -f flow/Makefile LEVEL=csc_top ... cts grt``). It stopped there: after the repair on the
global routes setup was 75 ps short and the re-route was 3,210 tracks over the adjusted capacity, so detailed
routing was not started.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS at FF
     - overflow
     - cells
     - clock
   * - placement, routed slice views
     - −164.5 / −630 ps (func, ideal clocks)
     - not judged
     - not routed
     - 114,917
     - ideal
   * - clock tree
     - +1.7 / 0 (func, bist), +4,721.6 (shift)
     - +0.6 in every mode
     - n/a
     - 108,602, with 8,713 hold and 692 clock buffers
     - registers 585 to 604 ps at SS, slice clock pins 370 to 396 ps
   * - global route, before repair
     - −26.3 / −232 ps
     - −34.3 ps
     - 67 tracks on 65 edges
     - same
     - same
   * - global route, after repair
     - −75.0 / −954 ps (func, bist)
     - +3.0 ps
     - 3,210 tracks on 2,919 edges
     - 162,419, SLVT 18%
     - registers 640 to 808 ps at SS

What decided the changes:

* The first global route failed with 145,863 tracks of overflow. The north strip's region closed the strip to
  every cell outside its group, so each FEC bit's buffers stood below the strip and its wire went out and back
  (6,180 nets crossed the strip's edge). The regions are now released before the tree with the spine stages
  held in place, every buffer is removed and the top is buffered anew: 115,000 cells became about 85,000 and
  the overflow fell to 74 tracks before repair.
* With the default RVT tree (about 690 ps at SS) the CPR inputs had no window: setup left 195 ps for the input
  path at SS, and hold needed 97 ps at FF. An LVT tree is about 80 ps shorter and closes hold there.
* The slices' clock pins arrive about 200 ps before the top's registers at SS, which is the slices' internal
  latency by their views, so the tree balances the slices' registers with the top's.

What stops detailed routing:

* The clock tree slows and spreads on global routes (register spread from 19 to 168 ps), worst where the trunk
  fans out at the spine centre. It needs rebalancing after global route, or the clock routed first on the upper
  layers.
* The repair on the global routes adds 52,000 buffers, 45,215 nets of them by the router's own rule for nets
  into or over hardened blocks (RSZ-9972), which no limit asks for. They push the re-route over capacity and
  SLVT to 18%. That rule can be turned off in a hook of the router's own, which belongs in tools/.
* The −75 ps paths are BIST logic (``u_bist.report_mid`` to ``slice_fails`` and ``g_log``), a long buffered
  wire with three hold buffers at its end.

Not run: detailed route, the top's GDS and sign-off run.
