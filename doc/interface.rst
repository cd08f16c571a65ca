===================================
Cycle-slip corrector: interface
===================================

This document gives what is seen at the ports of ``csc_top`` and
``csc_slice`` and over the AHB-Lite registers, fully enough to verify the
block from. The function behind the ports is given in the specification
(*Cycle-slip corrector: specification*).

Cycle convention
================

Core cycle c is the interval after rising edge c of ``clk``. A value driven
on an input port in cycle c is captured at edge c+1, and a register's output
in cycle c is the value it took at edge c. ``hclk`` cycles are counted the
same way on their own clock and are called hclk cycles.

Engine e uses these bits of the top's buses:

=============================================================  ==================
bus                                                            bits of engine e
=============================================================  ==================
``cpr_sym``, ``fec_sym``                                       ``[256e+255:256e]``
``cpr_phase`` ({Y, X})                                         ``[20e+19:20e]``
``cpr_corr``, ``fec_slip``, ``cpr_fb_slip`` ({Y, X})           ``[2e+1:2e]``
``cpr_fb_quad`` ({Y step, X step})                             ``[4e+3:4e]``
``cpr_valid``, ``cpr_sync``, ``fec_valid``, ``fec_lag``        ``[e]``
=============================================================  ==================

Symbol and phase formats and the rotation convention are given in the
specification, section *Formats and numbering*.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 14 42

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south, at the spine
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk`` (asserted asynchronously)
     - south, at the spine
     - core reset, active low, at least 16 cycles
   * - ``cpr_valid``
     - in
     - 8
     - ``clk``
     - south
     - the engine's cycle carries 8 symbols and 2 phases
   * - ``cpr_sync``
     - in
     - 8
     - ``clk``
     - south
     - lane 0 of this valid cycle carries pilot 0
   * - ``cpr_corr``
     - in
     - 16
     - ``clk``
     - south
     - first valid cycle that carries the CPR's correction of a reported slip, per polarization
   * - ``cpr_sym``
     - in
     - 2,048
     - ``clk``
     - south
     - 8 symbols an engine, lane 0 earliest
   * - ``cpr_phase``
     - in
     - 160
     - ``clk``
     - south
     - phase estimate a polarization, modulo 1024
   * - ``cpr_fb_slip``
     - out
     - 16
     - ``clk``
     - south
     - a slip was applied, per polarization (one-cycle pulse)
   * - ``cpr_fb_quad``
     - out
     - 32
     - ``clk``
     - south
     - quadrant step of the slip, 0 where no slip
   * - ``fec_valid``
     - out
     - 8
     - ``clk``
     - north
     - the engine's cycle carries 8 corrected symbols
   * - ``fec_lag``
     - out
     - 8
     - ``clk``
     - north
     - a lag slip was found at this pilot step
   * - ``fec_sym``
     - out
     - 2,048
     - ``clk``
     - north
     - corrected symbols
   * - ``fec_slip``
     - out
     - 16
     - ``clk``
     - north
     - a slip was applied from this cycle, per polarization
   * - ``hclk``
     - in
     - 1
     -
     - east, south end
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk`` (asserted asynchronously)
     - east, south end
     - fabric reset, active low, resets only the slave
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - east, south end
     - AHB-Lite HSEL
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - east, south end
     - HADDR, byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - east, south end
     - HTRANS
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - east, south end
     - HWRITE
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - east, south end
     - HSIZE, 2 (word) only
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - east, south end
     - HWDATA
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - east, south end
     - HREADY of the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - east, south end
     - HRDATA, defined only in the data phase of an OKAY read
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - east, south end
     - HREADYOUT
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - east, south end
     - HRESP, 0 OKAY, 1 ERROR
   * - ``scan_in``
     - in
     - 64
     - shift
     - east
     - scan chain inputs, slice s on 6s to 6s+5, top on 48 to 63
   * - ``scan_out``
     - out
     - 64
     - shift
     - east
     - scan chain outputs
   * - ``scan_en``
     - in
     - 1
     - shift
     - east
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - east
     - test mode, enables the clock gates in shift

In the ``shift`` mode both clocks run at 10 ns. ``scan_en`` and
``test_mode`` must be 0 in the ``func`` and ``bist`` modes.


Slice ports
===========

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``in_valid``, ``in_sync``
     - in
     - 1 each
     - as ``cpr_valid``, ``cpr_sync`` for this engine
   * - ``in_corr``
     - in
     - 2
     - as ``cpr_corr``, bit 0 X
   * - ``in_sym``
     - in
     - 256
     - 8 symbols
   * - ``in_phase``
     - in
     - 20
     - X in ``[9:0]``, Y in ``[19:10]``
   * - ``cfg_pen1``
     - in
     - 10
     - penalty for quadrant steps 1 and 3
   * - ``cfg_pen2``
     - in
     - 10
     - penalty for quadrant step 2
   * - ``cfg_seed_x``, ``cfg_seed_y``
     - in
     - 7 each
     - pilot PRBS seeds
   * - ``cfg_lag_window``
     - in
     - 3
     - lag window of 2^value pilots
   * - ``cfg_lag_threshold``
     - in
     - 16
     - lag decision threshold
   * - ``cfg_lag_enable``
     - in
     - 1
     - lag slip detection on
   * - ``cfg_pilot_enable``
     - in
     - 1
     - pilot costs in the trellis
   * - ``out_valid``, ``out_lag``
     - out
     - 1 each
     - as ``fec_valid``, ``fec_lag``
   * - ``out_sym``
     - out
     - 256
     - corrected symbols
   * - ``out_slip``
     - out
     - 2
     - slip flag to the FEC
   * - ``fb_slip``
     - out
     - 2
     - slip feedback, same value as ``out_slip`` from its own register
   * - ``fb_quad``
     - out
     - 4
     - X step in ``[1:0]``, Y step in ``[3:2]``
   * - ``bist_enable``
     - in
     - 1
     - BIST session, datapath held in reset and collars on BIST
   * - ``bist_write``, ``bist_read``
     - in
     - 1 each
     - operation in this cycle, at most one set
   * - ``bist_addr``
     - in
     - 8
     - March address
   * - ``bist_polarity``
     - in
     - 1
     - invert the background
   * - ``bist_background``
     - in
     - 1
     - 0 solid, 1 checkerboard
   * - ``bist_fail_valid``
     - out
     - 1
     - a read failed
   * - ``bist_fail_mask``
     - out
     - 10
     - bit m set when macro m failed (0 to 7 lanes, 8 survivor X, 9 survivor Y)
   * - ``bist_fail_addr``
     - out
     - 8
     - address of the failing read
   * - ``bist_fail_bit``
     - out
     - 6
     - lowest failing bit of the lowest failing macro
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - scan chains, stitched in the layout
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan controls

The configuration ports are quasi-static and registered once in the slice.
An input in slice cycle n reaches ``out_*`` and ``fb_*`` in cycle n+258.


Timing at the ports
===================

Data path
---------

For engine e in row r, a CPR input in cycle c appears as follows:

==========================================================  =========
event                                                       cycle
==========================================================  =========
CPR inputs driven                                           c
at the slice ports of engine e                              c+1+r
slice outputs of that step                                  c+259+r
``fec_valid``, ``fec_sym``, ``fec_slip``, ``fec_lag``       c+263
``cpr_fb_slip``, ``cpr_fb_quad``                            c+266
==========================================================  =========

So the feedback for a step leaves three cycles after its FEC output, for
every engine. ``fec_valid[e]`` in cycle c+263 is ``cpr_valid[e]`` of cycle
c when the slice was synced at that step, and 0 otherwise. When
``fec_valid[e]`` is 0 the engine's ``fec_sym``, ``fec_slip`` and ``fec_lag``
bits are 0, and when the step's feedback is not a slip its ``cpr_fb_slip``
and ``cpr_fb_quad`` bits are 0. ``fec_slip`` marks the first output cycle
with the new quadrant.

``cpr_valid`` may be low in any pattern of cycles. ``cpr_sym`` must be 0 in
a cycle with ``cpr_valid`` low, because the lag metrics read the
neighbouring cycles, valid or not. Pilots are counted over
valid cycles, every 8th valid cycle from the one marked by ``cpr_sync``. The
CPR must raise ``cpr_sync`` at the start of every pilot sequence (every 127
pilots, 1,016 valid cycles). The slice uses it only until it is synced.

The CPR may answer a slip reported in cycle c+266 by taking the step out of
its estimate, after any delay. If it does, it raises the polarization's
``cpr_corr`` bit on the first valid cycle whose phase and symbols carry the
change. That change is then neither flagged, counted nor fed back.

Resets
------

``rst_n`` is low in cycles L to R−1 and high from cycle R, with R − L at
least 16. Then:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - cycle
   * - reset synchronizer output low
     - L to R+1
   * - top core logic (configuration, counters, BIST, handshake) in reset
     - L+1 to R+2
   * - slice ``rst_n`` ports low
     - L+4 to R+5
   * - every core-domain output of the top is 0
     - from L+16 at the latest, until the first valid output
   * - first CPR cycle taken as step 0 by an engine in row r
     - R+5−r
   * - first slice output counted by the slip counters
     - slice output of cycle R+1, counted in R+3
   * - earliest ``fec_valid``, engine in row r
     - R+268−r

CPR inputs of earlier cycles are dropped. Both clocks must run while either
reset is low. ``hclk`` may stop between accesses while both resets are high.

``hresetn`` is low in hclk cycles up to H−1 and high from hclk cycle H. It
is asserted asynchronously, so a low pulse of one hclk cycle is enough.


Supply and bumps
================

The block has one supply, VDD at 0.7 V, and ground VSS, both fed from bumps on M9. The bumps of each rail
stand on a 40 um grid, with the first VDD bump at (20, 20) um from the block's origin and every VSS bump
offset by (20, 20) um, so each 16 um pad lies wholly on the block. The top's M9 straps are 2 um wide on an
8 um pitch a net and run north to south over the whole block, so every pad covers two straps of its own net.
Each such crossing is a feed point of the IR analysis, which gives 100 VDD bumps with 200 feed points and 95
VSS bumps with 190. ``doc/csc_top_bumps.csv`` lists every bump with its feed points. It is written by
``make -f flow/Makefile LEVEL=csc_top bump-feeds`` from the routed layout, together with the feed points of the
top's sign-off configuration, and ``FEED_CHECK=--check`` fails where the two no longer match the layout.

The 3% static drop of a rail is shared as 1% inside the slice and 2% at the top. The analysed power is 381 mW
on the workload (runs record *Top routing and sign-off*). Each 128x64 SRAM counts at the assumed 3 mW, its
Liberty figure plus 0.16 mW, and each 256x32 at its Liberty figure, which lies above the assumed 2 mW.

Register map
============

The slave accepts word accesses only (``ahb_hsize`` 2, address aligned). Any
other size, or a misaligned address, ends with a two-cycle ERROR response and
has no effect.
Unmapped addresses answer OKAY, read 0 and ignore writes. Writes to a
read-only register are ignored with OKAY. Field bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 15 45

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4353_4304
     - block identifier, [7:0] revision
   * - 0x010
     - ``PENALTY``
     - RW
     - 0x00C8_0064
     - [9:0] pen1 = 100, [25:16] pen2 = 200
   * - 0x014
     - ``SEED``
     - RW
     - 0x0000_557F
     - [6:0] seed_x = 0x7F, [14:8] seed_y = 0x55
   * - 0x018
     - ``LAG``
     - RW
     - 0x0304_0200
     - [15:0] threshold = 512, [18:16] window = 4, [24] lag_enable = 1,
       [25] pilot_enable = 1
   * - 0x020
     - ``BIST_CTRL``
     - WO, reads 0
     - 0
     - a write with bit 0 set starts a BIST run, ignored while one runs
   * - 0x024
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] done, [1] fail, [2] running, [3] log_overflow, [12:8] log
       entries (0 to 16), [31:16] fail count
   * - 0x040 + 4i
     - ``BIST_LOG[i]``, i = 0 to 15
     - RO
     - 0
     - [9:0] mask, [15:10] bit, [23:16] address, [27:24] lowest failing
       macro, [30:28] slice, [31] valid
   * - 0x100 + 16s
     - ``SLIPS_X[s]``, s = 0 to 7
     - RW
     - 0
     - X slips of slice s, 32-bit saturating, a write clears it (data ignored)
   * - 0x104 + 16s
     - ``SLIPS_Y[s]``
     - RW
     - 0
     - Y slips of slice s, as ``SLIPS_X``
   * - 0x108 + 16s
     - ``LAGS[s]``
     - RW
     - 0
     - lag slips of slice s, as ``SLIPS_X``

The ``PENALTY``, ``SEED`` and ``LAG`` fields drive ``cfg_pen1``,
``cfg_pen2``, ``cfg_seed_x``, ``cfg_seed_y``, ``cfg_lag_threshold``,
``cfg_lag_window``, ``cfg_lag_enable`` and ``cfg_pilot_enable`` of every
slice. The fail count adds the number of failing macros of every failing
read and saturates at 0xFFFF. The log keeps the first 16 failing (slice,
read) reports in order of arrival, in slice order within a cycle.

``log_overflow`` is set when a failing (slice, read) report is not logged
because the log is full. Every slice reports a given read in the same
cycle, so the cycle that fills the log can also carry reports past the
sixteenth, and those set the bit as well. For example, with
15 entries logged and both slices of a row failing the same read, the first
report becomes entry 16 and the second is dropped, which sets the bit. With
14 entries logged the same pair gives 16 entries and the bit stays clear.
The bit is updated on the same core clock edge as the entry count, and a
``BIST_STATUS`` read that shows the count of an overflowing cycle also shows
the bit. A BIST start and a core reset clear it. A start written during a
run is ignored and leaves the bit as it is, and a fabric reset does not
change it.

Bits [7:0] of ``ID`` are the revision, which steps with every change of the
block (0x04 in this release).

A transfer starts when ``ahb_hsel`` and ``ahb_hready`` are high with
``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY transfers get OKAY with no wait
state. A register transfer crosses to the core through the handshake, and
``ahb_hreadyout`` stays low until it completes. A write has taken effect in
the core when its OKAY response ends, so a following read sees it. A read
samples its 32-bit register in one core cycle, so a counter never reads half
old and half new.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - register access figure
     - value
   * - wait states of a register access with both domains idle, at 1.0 ns and 2.5 ns
     - 6 at every phase of ``hclk`` against ``clk`` (run ahb-wait-1, ``make ahb-waits``)
   * - hclk cycles from ``rst_n`` falling until a waiting access is ended with ERROR
     - the flag reaches the slave at the second hclk edge after ``rst_n`` falls (unit bench of the slave)
   * - hclk cycles after ``rst_n`` rises until an access completes normally
     - 4 at the bench's clock phase; the bench checks ERROR in the first cycle and OKAY from 24 cycles on


Reset behaviour
===============

Core reset alone (``rst_n``)
----------------------------

Every slice and the top's core logic are reset. Configuration returns to its
reset values, the slip counters and the BIST results to 0, and the BIST
controller to idle. A running BIST run is abandoned. The FEC and feedback
outputs go to 0 as tabled above, and after the reset each engine acquires
again from its next ``cpr_sync``. The AHB-Lite slave stays out of reset. It
ends with ERROR every access that is waiting, or has been acknowledged but
not completed, while the core is unavailable, and every new access in that
time. The configuration must be written again after a core reset.

Fabric reset alone (``hresetn``)
--------------------------------

Only the slave is reset (``ahb_hreadyout`` 1, ``ahb_hresp`` OKAY). Traffic,
configuration, counters and BIST go on. A request already raised to the core
is held until its acknowledge, so a write raised before the reset completes
in the core, and the data of a raised read is dropped. A new access after the
reset waits in wait states until that request is done. A write whose data
phase ``hresetn`` cuts may or may not take effect, never partly.

Both resets
-----------

The core-reset flag clears a raised request whatever ``hresetn`` does, so a
write caught by both resets has no effect. After both resets end, the next
access completes once the windows below allow it. The order in which the two
resets are asserted and released is free.

AHB reset windows
-----------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - access, by the hclk cycle of its address phase
     - outcome
   * - ``hresetn`` low, or in hclk cycle H or H+1
     - not accepted (the slave is in reset), and the fabric must not issue it
   * - from hclk cycle H+2 after ``hresetn`` rises
     - accepted
   * - OKAY cycle beginning at or before the hclk edge at which the core-reset flag reaches the slave
     - OKAY is possible, a write is then undone by the reset
   * - waiting or new while ``rst_n`` is low, after the flag has reached the slave
     - ERROR
   * - starting in hclk cycle U
     - ERROR
   * - starting in hclk cycles U+1 to U+23
     - ERROR or normal completion, never a partial effect
   * - starting in hclk cycle U+24 or later
     - normal completion

Here H is the first hclk cycle with ``hresetn`` high and U the first hclk
cycle that begins after ``rst_n`` rises. An access whose OKAY cycle begins
at or before the hclk edge at which the flag reaches the slave can end OKAY,
a write then being undone by the reset. One still waiting after that edge
gets its first ERROR cycle from the next edge. While the core is unavailable every
access ends with ERROR, ``ID`` and unmapped addresses included.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - counter clear and a counted event in the same core cycle
     - the clear wins and the event is lost. An event in the next cycle
       counts 1.
   * - counter read while events are counted
     - the value of one core cycle
   * - counter event while the top's core logic is in reset, or a slice is
       in BIST
     - not counted (the slice outputs are 0)
   * - write overlapping a core reset
     - no lasting effect. It ends with ERROR if its response was still
       pending when the flag reached the slave, otherwise OKAY.
   * - fabric reset while a request is raised
     - the request is held until its acknowledge. A write completes in the
       core, a read's data is dropped, and the next access waits.
   * - fabric reset during a raised request, then a core reset before its
       acknowledge
     - the core-reset flag clears the request, the write has no effect, and
       the next access after both resets completes within the windows above
   * - overlapping resets in either order
     - as each alone, and the order of release is free
   * - BIST start while a run is in progress
     - ignored, the write ends OKAY
   * - BIST start and a core reset
     - the reset wins, the controller is idle with results 0
   * - BIST start during traffic
     - the engines' outputs are 0 during the run, and each engine acquires
       again from its next ``cpr_sync`` after it. Configuration and counters
       are kept.
   * - configuration write during traffic
     - completes normally, and every slice takes the new value at the same
       CPR step. The outputs that follow until the slices next restart are
       not specified, because the stages take the change at different
       steps. Configuration is meant to be written with no valid traffic.
   * - configuration written while the slices are synced and no valid
       traffic flows
     - takes effect from the next step, except the lag threshold, which a
       window takes at its first pilot, a new window length, which ends the
       running window at the first pilot whose count reaches it, and the
       seeds, which the generators take at the next sequence start (every
       127 pilots from sync)
   * - ``cpr_corr`` on a step with no CPR change
     - the step is forced to the nearest quadrant step, 0 for a clean step,
       and nothing is flagged
   * - a real slip on a step marked by ``cpr_corr``
     - taken as the CPR's change, neither flagged, counted nor fed back
