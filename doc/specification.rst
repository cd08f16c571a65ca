=======================================
Cycle-slip corrector: specification
=======================================

The cycle-slip corrector (``csc_top``) sits between the carrier recovery
(CPR) and the FEC decoder of a 400ZR coherent DSP. The CPR runs as eight
super-block engines, and each engine's phase estimate can jump by a quadrant
at any time. Such a slip rotates every later symbol by a multiple of 90
degrees, and the FEC cannot undo that. We find the slips of each engine with
a four-state trellis on the phase-estimate trajectory, helped by known QPSK
pilots, and rotate every symbol back before it reaches the FEC. Each slip is
flagged to the FEC, counted, and reported back to the CPR, which may take it
out of its estimate.

The block is built in ASAP7 for a 1.0 GHz core clock. One engine's
sub-stream is handled by one hardened partition, the slice (``csc_slice``,
instances ``u_slice0`` to ``u_slice7``). The eight slices stand in two
columns of four along a vertical spine that carries all data between the
pins and the slices. The top level also holds the AHB-Lite registers, the
slip counters and the memory BIST controller. The ports, the register map
and the reset behaviour seen from outside are given in the interface
specification (*Cycle-slip corrector: interface*).

Each slice takes eight dual-polarization symbols a cycle, so the block
carries 64 symbols a cycle (64 GBd) against the 59.84 GBd line rate. The
remaining 6.5% of cycles are idle, and ``in_valid`` is low in them.


Formats and numbering
=====================

Slice ``s`` handles CPR engine ``s``. It sits in row ``r = s / 2`` (row 0 is
the south row) and column ``s % 2`` (column 0 is west).

A symbol is 32 bits, ``{XI[31:24], XQ[23:16], YI[15:8], YQ[7:0]}``, each
component an 8-bit two's complement number. Lane ``l`` of a slice bus
occupies bits ``[32l+31:32l]``. Lane 0 carries the earliest symbol of a
cycle and lane 7 the latest. The lane count is the RTL parameter ``LANES``
and is 8, which gives the required 80 macros (the accepted range is 8 to 10,
and every further lane would add one macro).

The phase estimate is 10 bits a polarization, unsigned modulo 1024, so 256
LSB are one quadrant. ``in_phase[9:0]`` is X and ``in_phase[19:10]`` is Y.
In every per-polarization bit field (``in_corr``, ``out_slip``,
``fb_slip``) bit 0 is X and bit 1 is Y, and ``fb_quad[1:0]`` is the X step,
``fb_quad[3:2]`` the Y step.

Rotation convention
-------------------

The CPR outputs y = r·e^(−jφ̂), where φ̂ is its estimate. A slip of +1
raises φ̂ by 256 LSB and so multiplies every later symbol by j^(−1). Trellis
state q means that the estimate is q quadrants ahead, so the symbols carry
j^(−q). The rotator multiplies by j^(+q), and pilot hypothesis q compares the
received pilot with pilot·j^(−q). The model and the testbench take their slip
injection from this paragraph and not from the RTL.

Multiplying one polarization (I, Q) by j^q gives:

===  ============
q    result
===  ============
0    (I, Q)
1    (−Q, I)
2    (−I, −Q)
3    (Q, −I)
===  ============

Negating −128 gives +127.

For example, after a +1 slip the CPR delivers a pilot p = 1 + j as
(1 + j)·j^(−1) = 1 − j. The trellis moves from state 0 to state 1, and the
rotator multiplies by j, which restores 1 + j.


Slice
=====

Every slice cycle is one trellis step, valid or not, so the pipeline never
stalls and its latency is fixed. Step 0 is the first slice cycle after reset
(or after a BIST run) whose inputs are captured with the slice live. The
cycle of step 0 after a BIST run is free, and each engine acquires again
from its next ``cpr_sync``. The
inputs ``in_sync``, ``in_corr`` and ``in_phase`` matter only when
``in_valid`` is 1.

The slice pipeline, with an input in slice cycle ``n``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - cycle
     - notes
   * - input register (every input port, configuration too)
     - n+1
     - ``r0_*`` signals, ``r0_live``
   * - pilot costs to the branch metric unit
     - n+4
     - ``pilot_hit``, ``pilot_cost_x``, ``pilot_cost_y``
   * - branch metrics
     - two stages
     - ahead of the trellis
   * - trellis (add-compare-select)
     - one step a cycle
     - cannot be pipelined
   * - decoded quadrant at the rotator
     - n+257
     - ``quad_x``, ``quad_y``
   * - delay buffer output at the rotator
     - n+257
     - ``buf_sym``, ``buf_valid``, ``buf_lag``, ``buf_corr``
   * - rotator and output register, driving ``out_*`` and ``fb_*``
     - n+258
     - slice latency 258 cycles

SRAM input pins are driven from registers through nothing but the BIST
collar multiplexer, and SRAM outputs go straight into a register. Packing
and rotation stay on the register-to-register paths on either side. We do
this so that the collar mux and the macro's typical-only view (10% derate)
never share a cycle with the packing or rotation logic.

Delay buffer
------------

The buffer contains eight ``fakeram7_128x64`` macros, one a lane, with one
address counter for all. The symbol of each even step is held one cycle and
the pair is written as one word (even step in ``[31:0]``, odd step in
``[63:32]``). In the other cycle of the pair the oldest word is read. The
read word is registered and split, and each symbol reaches the rotator
exactly 256 cycles after the input register. The flags that travel with the
symbols (valid and synced, lag, corr X, corr Y) go through flop delay lines
beside the buffer, because the SRAM word has no spare bit. After a reset the
buffer contents are not trusted, and ``out_valid`` stays 0 until valid steps
come through the delay lines.

Pilot tracking
--------------

The pilots are QPSK symbols in every 64th symbol of the sub-stream, counted
over valid cycles. ``in_sync`` marks the valid cycle whose lane 0 carries
pilot 0. The slice is not synced after a reset or a BIST run. The first
valid step with ``in_sync`` high sets ``synced`` and is the pilot step of
pilot 0 at lane 0.

Once synced, the slice keeps its own pilot position and ignores ``in_sync``.
The CPR repeats ``in_sync`` at the start of every pilot sequence (every 127
pilots, 1,016 valid cycles), so a slice that comes out of reset or BIST in
mid-traffic syncs within one sequence. The tracker holds ``wait`` (valid
cycles to skip before the next pilot) and ``lane`` (0 to 7). At sync
``wait`` becomes 7. On every later valid step, if ``wait`` is 0 the step is
a pilot step at ``lane`` and ``wait`` becomes 7, otherwise ``wait`` counts
down.

Pilot ``k`` (counted from sync) is element ``k mod 127`` of a PRBS, one
generator a polarization. The generator has a 7-bit state that is loaded
from its seed (``cfg_seed_x``, ``cfg_seed_y``) at pilot 0 and again every
127 pilots. The slice counts the pilots of a sequence (0 to 126) and
reloads both generators in the cycles between the last pilot of a sequence
and the next, so seeds written while the slice is synced take effect at the
next sequence start. One shift computes b = s[6] ^ s[5], then s = {s[5:0], b}, and
outputs b. Each pilot takes two shifts, the first giving bI and the second
bQ, and the pilot is p = (1 − 2bI) + j(1 − 2bQ).

On a pilot step the correlator takes, for each polarization, the received
component r at ``lane + l`` for the lags l = −1, 0, +1. Lane −1 is lane 7 of
the previous slice cycle (for a pilot at step 0, the CPR input of the cycle
before step 0) and lane 8 is lane 0 of the next slice cycle,
valid or not. With a = rI·pI + rQ·pQ and b = rQ·pI − rI·pQ (each −256 to
254), the quadrant correlations are corr(q) = a, −b, −a, b for q = 0 to 3.
The pilot cost is c(q) = max(corr) − corr(q), taken at lag 0 (0 to 510, 9
bits). The lag metric is m(l) = max(\|a\|, \|b\|) at lag l.

Lag slips
---------

A lag slip is a dropped or inserted symbol upstream. We flag and count it,
but never move the symbols. A window is W = 2^``cfg_lag_window`` pilots.
Windows start at sync and restart after each window. A window ends at the
first pilot whose count in the window reaches W, so a window that a smaller
``cfg_lag_window`` leaves past its new length ends at its next pilot. Over a
window A(l) sums m(l) of both polarizations. At the pilot that completes a
window, and only with ``cfg_lag_enable`` set, dp = A(+1) − A(0) and
dm = A(−1) − A(0) are formed (signed). If dp > threshold and dp ≥ dm, a lag
+1 is taken. Otherwise, if dm > threshold, a lag −1 is taken. The threshold
is ``cfg_lag_threshold``, unsigned, as it stood at the window's first
pilot.

A lag +1 moves ``lane`` up by one, or from 7 to 0 with ``wait`` one larger.
A lag −1 moves ``lane`` down by one, or from 0 to 7 with ``wait`` one
smaller. The move applies from the next pilot, so a second lag slip in the
same direction is seen too. The lag slip sets ``out_lag`` on the output of
the pilot step that completed the window. The accumulators are cleared at
every window end.

The quadrant decisions are not protected from a lag slip until the window
decision that moves the lane. In that time the pilot costs come from a data
symbol at the old lane, and with the default penalties a few such pilots
outweigh a quadrant step there and back, so false slips can be flagged,
counted and fed back, and symbols rotated wrongly. With ``cfg_lag_enable``
0, or after a lag of more than one symbol within one window, the lane stays
wrong until the next reset or BIST run.

Branch metrics
--------------

Each polarization has its own metrics. Δ(n) = φ(n) − φ(prev) modulo 1024,
where prev is the latest earlier valid step. For a quadrant step k (0 to 3)
the phase distance is d(k) = \|signed10(Δ − 256k)\|, where signed10 maps to
−512 to 511, so d is 0 to 512. The penalties are pen(0) = 0,
pen(1) = pen(3) = ``cfg_pen1`` and pen(2) = ``cfg_pen2``.

A transition from state p to state s has k = (s − p) mod 4, and its branch
metric bm(p, s) is:

- on an invalid step: 0 for k = 0 and 1,023 otherwise;
- on the first valid step after reset or BIST, which only loads φ(prev):
  C(s) for k = 0 and 1,023 otherwise;
- on a valid step with ``in_corr`` set for this polarization: C(s) for
  k = k* and 1,023 otherwise, where k* is the k with the smallest d(k), ties
  to the lowest k;
- on every other valid step: min(1,023, d(k) + pen(k) + C(s)), where C(s) is
  the pilot cost c(s) on a pilot step with ``cfg_pilot_enable`` set, and 0
  otherwise.

A forced step thus keeps the pilot cost of its destination state, so a sync
step carries the cost of pilot 0 however its step is forced.

For example, with the default penalties (100, 200) a clean +1 slip with 4
LSB of noise gives Δ = 260. Then d = 260, 4, 252, 508 and bm = 260, 104, 452,
608 for k = 0 to 3, so the +1 transition is cheapest.

Trellis
-------

Each polarization has four fully connected states. The path metrics PM[s]
are 12-bit values modulo 4096, all 0 at reset. For step n every state forms
cand(p, s) = PM[p] + bm(p, s) mod 4096 for the four predecessors, keeps the
smallest and records the winning p as the 2-bit decision dec(n, s). Ties go
to the lowest p. The compare is modulo: x < y when (x − y) mod 4096 ≥ 2048.

The modulo compare is exact because every branch metric is at most 1,023.
After any step, every state can be reached from the best previous state at a
cost of at most 1,023, so the spread of the path metrics is at most 1,023.
Two candidates of one step then differ by at most 1,023 + 1,023 = 2,046,
below the 2,048 at which the compare would turn over. The trellis must carry
an assertion that no two compared candidates differ by more than 2,046.

The add-compare-select loop closes in one cycle. It cannot be pipelined,
because step n+1 needs the path metrics of step n.

Traceback
---------

Decoding runs in blocks of D = 64 steps with a merge depth of T = 96. Block
b (steps 64b to 64b+63) is traced from step e = 64b+159, and ŝ(n−1) =
dec(n, ŝ(n)) down to step 64b. The states found for steps 64b to 64b+63 are
the decoded quadrants ŝ(n) of block b.

The start state ŝ(e) is a state with the smallest path metric after step e
(modulo compare). Where several states share it, we take the lowest of them
whose path passes the previous block's start state at that block's start
step e − 64. If none does, and for the first traceback after reset or BIST,
we take the lowest of them. Tracebacks start at every step 64b+159 from
b = −2, that is from step 31, and those before block 0 decode no step. Such
ties come wherever the branch metrics give every state
the same cost, as with pilot costs off or over a long run of invalid steps.
There every state's path is a rotation of every other's, and the rule keeps
each block on the path of the block before it, so the decoded quadrant
changes only where the CPR's estimate changed. For example, with pilot costs
off and a +1 slip on X at step 400, blocks 2 to 6 all decode the same
absolute quadrant up to step 399 and the next one from step 400, and only
step 400 is flagged.

The decisions of one step (dec(n, 3) to dec(n, 0), 8 bits) are packed four
steps to a 32-bit word of the polarization's ``fakeram7_256x32``, so the
macro holds 1,024 steps. A word is written in one cycle of four, which leaves
48 free slots in every 64 cycles. A block needs (T + D) / 4 = 40 reads, each
walked four steps in one cycle after its read register. The walk follows the
chosen start state alone. To choose it, each state carries the state of its
path at the previous start step, updated at every step from that step's
decisions, and the start state is chosen in the cycle after the start step.
As an estimate, with
about 7 cycles from the input register to the decision of a step, block b's
traceback starts near cycle 64b+167, its 40 reads end by about 64b+221, and
step 64b leaves the buffer at 64b+257, some 36 cycles later. The next
block's traceback starts 64 cycles later, so one traceback engine is enough.
The decoded quadrants come out newest first and are reordered in two 64-step
flop banks (512 flops), one filled while the rotator reads the other. The
exact schedule is the RTL's, and the only rule is that ŝ(n) is at the
rotator in cycle n+257.

Rotator and outputs
-------------------

Each symbol's two polarizations are multiplied by j^(ŝ(n)) of their own
polarization. Per polarization, ``prev_q`` is the decoded state of the
latest earlier valid output step since acquisition. At a valid output step:

- on the first valid output after reset or BIST there is no slip;
- otherwise, if ŝ(n) differs from ``prev_q`` and ``in_corr`` of that
  polarization was 0 at step n, the step is a slip with the quadrant step
  (ŝ(n) − ``prev_q``) mod 4;
- ``prev_q`` takes ŝ(n) at every valid output step.

``out_slip`` and ``fb_slip`` carry the same value from separate registers,
one driving north and one south. ``fb_quad`` carries the step of each
slipping polarization and 0 otherwise. When ``out_valid`` is 0,
``out_sym``, ``out_slip``, ``fb_slip``, ``fb_quad`` and ``out_lag`` are 0.

Acquisition
-----------

After a reset or a BIST run the quadrant is unknown until the trellis has
seen pilots. ``out_valid`` for step n is ``in_valid(n)`` and synced at step
n, so the output starts with the sync step. Its quadrant comes from the
traceback of the sync step's block, which has passed at least pilot 0: the
sync step carries that pilot's cost even where it is the first valid step or
is marked by ``in_corr``, and a run of invalid steps after it keeps the path
metrics apart. The first
resolved quadrant is loaded without a slip flag, feedback or count,
whichever of the four offsets it is. A late ``in_sync`` only lengthens the
time with ``out_valid`` low.

Slip feedback and the in_corr marker
------------------------------------

When a slip is applied at the rotator, ``fb_slip`` pulses for one cycle with
its step on ``fb_quad``. The CPR may take the step out of its estimate. If it
does, it sets ``in_corr`` of that polarization on the first valid cycle whose
phase and symbols carry its change. At that step the trellis forces the step
k* that is nearest to the CPR's own phase change, and because the output
sees ``in_corr`` at that step, the change is neither flagged, counted nor fed
back. Without the marker a corrected slip would come back about 266 cycles
later as a slip the other way, and repeat on every round trip.

There is no queue of reported slips. The CPR may ignore some slips and
correct others, and a stray marker on a step without a CPR change forces k*
= 0, which a clean step would take anyway, with the pilot cost of a pilot
step kept. Note that a real slip at a marked
step is taken as the CPR's change and goes unreported. A CPR that never
corrects needs no marker, and the symbols at the FEC are the same either
way.


Top level
=========

Spine
-----

Every top port is registered next to its pin. The south strip holds the
capture register for the CPR inputs and the output register for the slip
feedback. The north strip holds the output register for the FEC. The spine
carries each row's inputs north with one register stage a row, and each
row's outputs north to the north strip with one stage a row. The slip
feedback of row r goes south through r stages plus 6 − 2r balancing stages,
so every engine sees the same round trip. Spine data registers, capture and
output registers have no reset and shift every cycle.

The configuration passes north through one register a row, so row r's
slices see a written value r+1 cycles after the configuration register
takes it, and each slice registers it once more before use. Placement
showed the direct wires to row 3 some 190 ps short of a cycle. The values
are quasi-static, and configuration is written while no valid traffic
flows.

Reset distribution
------------------

``rst_n`` is asserted asynchronously and released through a two-flop reset
synchronizer. All other flops use synchronous reset, because the kit's scan
flops have no asynchronous reset. A flop with reset takes its reset value at
edge c+1 when its reset input is low in cycle c. The top's own core logic
(configuration, counters, BIST controller, core side of the register
handshake) is reset one register stage after the synchronizer. The register
bank and the BIST controller each have their own copy of that stage, because
they lie 400 um apart. Every slice gets ``rst_n`` through exactly four
register stages after the synchronizer, the last of them in its own spine
row, so all slices leave reset in the same cycle. ``rst_n`` must stay low for at
least 16 cycles of ``clk``. The cycle-level timing is given in the interface
specification, section *Resets*.

``hresetn`` has its own two-flop reset synchronizer on ``hclk`` and resets
only the AHB-Lite slave.

Slip counters
-------------

Each slice has three 32-bit saturating counters (X slips, Y slips, lag
slips), read and cleared over AHB-Lite. The counters sit at the spine's
south end and take ``out_slip`` and ``out_lag`` after two register stages,
one in the slice's spine row and one at the counters. A slice output in
cycle c is therefore counted in cycle c+2, in every cycle in which the
top's core logic is out of reset.

Register access
---------------

The AHB-Lite slave runs on ``hclk`` at the east end of the south strip. The
registers live in the core domain, and the slave reaches them through a
four-phase request and acknowledge handshake with two-flop synchronizers. The
slave inserts wait states until the handshake completes. The address,
write-data and read-data holding registers have no reset, so a reset on
either side never changes a word in flight.

After its own reset the core side ignores the request until it has seen it
low, and it reports this "armed" state back to the slave through a
synchronizer. The slave keeps a core-reset flag that ``rst_n`` sets
asynchronously (asynchronous-set flops) and that is released through a
two-flop synchronizer on ``hclk``. The flag then passes through two
ordinary ``hclk`` flops before any slave logic uses it, so the slave never
sees an asynchronous edge. The slave treats the core as unavailable while
that copy is set or while the core is not armed. While the core is
unavailable the request is cleared, whatever ``hresetn`` does. A fabric
reset alone holds a raised request until its acknowledge. The outcomes are
tabled in the interface specification, section *Requests that meet*.

Bits [7:0] of ``ID`` are the block's revision, 0x04 in this release. Each
revision bit comes from a tie cell of its own in the layout, which lets a
metal change step the revision along with its fix.

Memory BIST
-----------

One controller at mid-spine runs March C− on all 80 macros at once, with two
data backgrounds, solid and then checkerboard, and N = 256 addresses:

    ⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0)

This is 10N operations a background, one a cycle, so 20N = 5,120 operations.
"0" is the background and "1" its inverse (``bist_polarity``). Background
bit i at address a is 0 for solid and (i + a) mod 2 for checkerboard. The
128-word macros sit idle while the address is 128 or above and keep the March
order on their own half. A 128x64 macro gets the 32-bit background twice,
which gives the same checkerboard because 32 is even.

Commands (enable, read or write, address, polarity, background) reach every
slice with the same latency. Each slice registers the command once, drives
its collars, registers the read data, compares it with the expected word and
returns a report with a 10-bit mask of failing macros (bit m: lanes 0 to 7
for m = 0 to 7, survivor X for 8, survivor Y for 9), the address, and the
lowest failing bit of the lowest failing macro. Reports return with the same
latency from every slice.

The controller adds the number of set mask bits over all slices to a 16-bit
saturating fail count. It logs the first 16 failing (slice, read) reports in
order of arrival, in slice order within a cycle, each with the slice, the
lowest failing macro, the address, the bit and the mask. A fault on a path
shared by several macros thus shows in the mask. ``done`` is set at the end,
and ``fail`` when the count is not 0.

A report that finds the log full is dropped and sets ``log_overflow``. A
full log with the bit clear therefore still holds every failing report of
the run. All slices report a read in the same cycle, and the cycle that
fills the log can drop some of its own reports, which set the bit too. We
set the bit from the entry count's saturation condition and clear it with
the count, which keeps the two on the same clock edge. The rule and its
examples are given in the interface specification, section *Register map*.

A run is started by an AHB write. ``bist_enable`` is high for the whole run
and the pipeline flush after it. While it is high every slice's datapath is
held in reset and the collars select the BIST inputs. When it falls the
slices restart as after a reset (steps from 0, not synced, delay lines
cleared), so no stale buffer word is marked valid. Configuration and counters
are kept.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - BIST figure
     - value
   * - slice report latency, from the ``bist_read`` port cycle
     - 4 cycles
   * - run length, end of the start write to the first status read showing ``done`` (bench run ``test=bist``)
     - 5,153 core cycles, against 6,000
   * - result registers when a new run starts
     - cleared


Clocks and modes
================

``clk`` enters on the south edge at the spine and is buffered up the spine to
the die centre, where a balanced tree fans it out. The south strip, the north
strip, the spine stages and the slices' internal registers (through the
latency of their views) are balanced together. The port registers of both
strips must lie within 5% of the period (50 ps) of the mean arrival.
``hclk`` enters on the east edge and serves only the AHB-Lite slave. The two
clocks are asynchronous, and every crossing is a synchronizer or a bus
qualified by the handshake, bounded by ``set_max_delay``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - ``clk``
     - ``hclk``
     - held by case analysis
   * - ``func``
     - 1.0 ns
     - 2.5 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``bist``
     - 1.0 ns
     - 2.5 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` 1, ``test_mode`` 1

Each slice's collar select switches at speed at the start and the end of
every BIST run, one cycle before the macros take the first command of the
collar or of the function. It is held by no case analysis, so its paths
to the macro pins are timed at the core clock in ``func`` and ``bist`` and
keep the SRAM reserve of 50 ps (see *Sizes and margins*).

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. Setup is
met at SS, 0.63 V, 100 C with 5% OCV and extracted parasitics, and hold also
at FF.

Scan uses muxed scan flops and clock gates with a test enable
(``csc_clock_gate``, test enable from ``test_mode``). No chain crosses a
clock domain or a slice boundary, and no chain is longer than 1,000 flops.
Each slice has 6 chains, and slice s uses top chains 6s to 6s+5. The top has
16 chains (48 to 63), 15 on ``clk`` and 1 on ``hclk``. The chains are
stitched in the layout, and the RTL ties ``scan_out`` to 0. Every chain of a
slice ends on a register that the reset sets and that takes no data (the
restart flags and the output's first-word flag), and the top's ``hclk`` chain
on the AHB slave's state register, so that ``scan_out`` is known after reset
outside shift mode too. The top's ``clk`` chains end on spine and output
registers, which carry the slices' output words and so are zero while no word
is valid.


Floorplan
=========

Slice floorplan
---------------

The slice outline is 76 × 180 um (13,680 um²). It was sized from the placed
and repaired design rather than from synthesis:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - cells at synthesis, about 24,000 (3,000 scan flops of 0.36 um², the rest about 0.1 um²)
     - about 3,200 um²
   * - after hold buffers on the 668 SRAM input pins and growth from scan to routing (8 to 24%)
     - about 3,800 um²
   * - macros, 8 × 16.72 × 21.6 um plus 2 × 8.36 × 42 um
     - 3,591 um²
   * - outline 76 × 180 um at (3,800 + 3,591) / 13,680
     - 54% utilization

The pin edge is the east edge in the slice's own frame. West slices are
placed R0 and east slices MY, so every slice's pins face the spine. The eight
buffer macros stand in one column along the west edge (8 × 21.6 = 172.8 um
of the 180 um), lane 0 at the south. They are placed MY, because the
macro's pins are on its west side. Each lane's logic lies between its macro
and the pin edge, and its ``in_sym`` and ``out_sym`` pins sit at its macro's
height, so lane data runs straight across. The two survivor macros
(8.36 × 42 um) sit side by side at mid-height with the trellis, traceback,
correlator and BIST logic, also placed MY. Control, phase, BIST,
configuration, clock and scan pins are at mid-height. All 655 signal pins
(358 in, 297 out) are on the east edge, on M4 and M6. The slice routes on M1
to M6.

Top floorplan
-------------

The top is about 230 × 802 um. From south to north it holds a 32 um strip,
the four slice rows of 180 um with 6 um channels between them, and a 32 um
strip (32 + 4 × 180 + 3 × 6 + 32 = 802 um). The south strip contains the CPR
capture and feedback registers and, at its east end, the AHB-Lite slave. The
north strip contains the FEC registers. The width is two slices and the
spine, 2 × 76 + 70 = 222 um, and the floorplan script places the remaining
8 um between the slices, the spine and the die edge. The top routes on M1 to
M7.

The spine carries the whole bus, because every bus bit is registered in the
spine at each row and no horizontal layer over the slices could bring it
there. Per engine the inputs are 280 bits (valid, sync, 2 corr, 256 symbol,
20 phase), the outputs 260 (valid, lag, 2 slip, 256 symbol) and the feedback
6. At the boundary between rows 0 and 1 the inputs of six engines, the
outputs of two and the feedback of six cross, 6 × 280 + 2 × 260 + 6 × 6 =
2,236 wires, and with configuration (55), BIST command (13) and the row 0
BIST reports (50) about 2,360. The vertical layers give about 34 usable
tracks a micron (M3 at 30% beside the spine's cells, 27.8 tracks a micron;
M5 and M7 at 70%, 20.8 and 15.6), so the spine needs 2,360 / 34 = 70 um. The
other row boundaries carry fewer wires (about 2,350 and 2,250).

The CPR pins (2,290 with ``clk`` and ``rst_n``) and the FEC pins (2,080) sit
on alternate M5 and M7 tracks, about 18 a micron (10.4 on M5 and 7.8 on
M7), within about 125 um centred on the spine. About 500 CPR pins a side lie
beyond the spine and run sideways in
the strip on M4 and M6, which with the flop rows sets the strips' 32 um. The
AHB-Lite pins, ``hclk`` and ``hresetn`` are at the south end of the east
edge, and the scan pins along the east edge at the channel mouths. M7 over the
slices carries power straps.


Spare cells and metal changes
=============================

Both levels carry spare cells, so that a later change can be made in metal
alone, without a new set of base layers.

Kinds. A spare group holds one cell of each kind that a change in control
logic needs: a scan flop (``SDFHx1``), ``NAND2x1``, ``NOR2x1``, ``INVx1``,
``BUFx2``, ``XOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1`` and one tie cell
of each value, all RVT. The kit has no two-input mux, so ``AO22x1`` with the
group's inverter stands in for one. Eleven cells a group.

Count. About 1 to 2% of each level's cells. A change to a register field, a
status bit or a state machine takes a flop and a few gates near the logic
it changes, and a group a few tens of microns from any register keeps the
new wires short enough to time at 1 GHz without a buffer. The groups'
area is under 0.5% of either outline, so both outline goals hold.

Where. The groups stand on a grid over the rows that hold logic (at least 40
logic cells within half a pitch of the point): 17 by 24 um in the slice,
which gives three columns across its logic, and 24 by 36 um in the top,
which gives three columns in the spine and rows along both strips. They are
denser, on an 18 um (top) or 11 um (slice) grid, over the cells of the
register bank, the AHB slave, the BIST controller and the strips' port
registers in the top, and over the BIST collar and the configuration
registers in the slice. The table of spare instances with master and place
is generated from each level's routed DEF (``doc/spares_csc_slice.csv``,
``doc/spares_csc_top.csv``, by ``flow/spare_table.py``), which also gives
the largest distance from any register to the centre of a group.

How they are held. Every input of a group is tied to the group's tie-low
cell and every output is left open, so that metal alone frees a cell. The
gates, the ties and the tie nets are dont_touch. The spare flop is not,
because a dont_touch flop stops the tree builder: its clock pin is on the
level's ``clk`` tree, its enable on ``scan_en``, its data pin on the tie net,
and it is stitched into a scan chain like any register. The stages after
placement keep every spare cell fixed in place and out of threshold swaps by
its name, and stop if a group loses a cell or a cell changes master. An
ECO that uses a spare flop therefore changes no clock net.

Revision. ``ID[7:0]`` is the revision. Each of its bits comes from a tie
cell of its own (``csc_revision``, instances ``u_regs.u_revision.u_bit0`` to
``u_bit7``), which synthesis and layout keep, so that a metal change steps
the revision by moving a bit's load to a spare tie of the other value. The
base layers of this release read revision 0x04.

Metal changes. A change is written as a patch of the sources, applied to a
copy, and made on the base's routed top database by the ECO stage, which only
reconnects existing cells: it adds, moves, removes, resizes and swaps no
cell. The nets it touches are routed in a session of their own with every
other net held as special wiring, and their wiring is spliced back, so no
other wire moves.


Power
=====

The slice grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top has M7 straps over the slices, which join the slices' M6
pins to the M8 and M9 straps. M8 and M9 carry power only. In the spine the M7
straps are kept sparse, because M7 there carries the bus. The block is fed
from a bump array at 40 um pitch a rail on M9. Each bump's 16 um pad lands on
several M9 straps, and the IR analysis takes every strap crossing under a pad
as a feed point.

The block is estimated at 400 to 450 mW on 0.184 mm² (230 × 802 um), about
2.3 W/mm². The 3% static drop allowed per rail is shared as 1% inside the
slice and 2% at the top, because the drops of the two levels add. SLVT cells
are at most 25% at each level.

.. list-table:: SRAM power assumptions at 1 GHz
   :header-rows: 1
   :widths: 20 10 20 20 30

   * - macro
     - count
     - assumed
     - Liberty view
     - taken by the analysis
   * - ``fakeram7_128x64``
     - 64
     - 3 mW
     - about 2.8 mW
     - 3 mW (Liberty plus the difference)
   * - ``fakeram7_256x32``
     - 16
     - 2 mW
     - about 2.8 mW
     - Liberty figure, a conservative bound

The block's macros are thus 224 mW as assumed and about 237 mW as analysed.
Both figures go into the hand-off. The Liberty figures are the plan's reading
of the abstract views, and no power analysis has been run yet.


Latency
=======

A CPR input in cycle c leaves at the FEC pins in cycle c+263 for every
engine. The requirement allows 272, which leaves 9 cycles.

===============================================  ======
stage                                            cycles
===============================================  ======
south capture register at the CPR pins           1
spine stages up to row r                         r
slice input register                             1
delay buffer                                     256
rotator register (slice output)                  1
spine stages from row r to the north strip       3 − r
north output register at the FEC pins            1
total, CPR port to FEC port, every row           263
===============================================  ======

The feedback of row r leaves the slice in cycle c+259+r and passes r + (6 −
2r) = 6 − r south stages and the south output register, so it reaches
``cpr_fb_slip`` and ``cpr_fb_quad`` in cycle c+266 for every engine.

===  ==========  ============  ==============  =====  ========
row  stages in   stages north  stages south    FEC    feedback
===  ==========  ============  ==============  =====  ========
0    0           3             6               263    266
1    1           2             5               263    266
2    2           1             4               263    266
3    3           0             3               263    266
===  ==========  ============  ==============  =====  ========


Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - derivation
     - margin
   * - CPR input capture
     - 1,000 − 650 (input delay) − 30 (uncertainty) = 320 ps for the wire and the capture register's setup
     - capture registers at the south strip
   * - slip feedback launch
     - 1,000 − 650 − 30 = 320 ps for clock-to-output and the wire to the pin
     - output registers at the south strip
   * - FEC output launch
     - 1,000 − 450 − 30 = 520 ps
     -
   * - AHB-Lite ports
     - 2,500 − 1,100 − 30 = 1,370 ps
     -
   * - scan ports (shift)
     - 10,000 − 4,000 − 30 = 5,970 ps
     -
   * - SRAM pin paths
     - 50 ps of setup slack held in reserve on every functional path, and on the collar select's paths
     - until final SRAM timing
   * - latency
     - 263 cycles against 272
     - 9 cycles
   * - feedback round trip
     - 266 cycles, equal for every engine
     -
   * - path metric spread
     - 1,023 + 1,023 = 2,046 < 2,048
     - 2
   * - traceback reads
     - (96 + 64) / 4 = 40 of 48 free slots in 64 cycles
     - 8 slots, about 36 cycles early
   * - survivor depth
     - 1,024 steps held against T + 2D = 224 needed
     -
   * - BIST length
     - 20 × 256 = 5,120 operations against 6,000 cycles
     - 880 cycles for pipeline and handshake
   * - slice scan chains
     - about 3,000 flops in 6 chains, about 500 a chain
     - 1,000 a chain
   * - top scan chains
     - spine, capture and output registers about 11,100 flops, with counters (768), log and configuration about 12,600, in 15 chains on ``clk``, about 840 a chain
     - 1,000 a chain
   * - spine width
     - about 2,360 wires / 34 tracks a micron
     - 70 um
   * - slice utilization
     - (3,800 + 3,591) / 13,680
     - 54%

These figures are arithmetic on the planned sizes. No synthesis, placement or
timing run has been made yet, so none of them is a measured result.


Slice port budgets
==================

The slice's port budgets are derived from the top's spine paths. A spine
stage register drives each slice input with a full cycle, so the slice input
budget is what remains after the spine register's clock-to-output and the
wire from the register to the pin. In the same way a slice output is captured
by a spine register, so the slice output budget is what remains after the
wire from the pin to that register and its setup. The 30 ps setup
uncertainty and the clock arrival difference between the spine register and
the slice's port register are taken from the slice's share. The
configuration ports are driven by the configuration stage of the slice's
row, and ``rst_n`` by the last of its four reset stages, also in the row.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - slice ports
     - driven or captured by
     - external delay at the slice pin
     - left inside the slice
   * - ``in_*``
     - spine stage register of the row
     - 400 ps
     - 570 ps
   * - ``rst_n``
     - last reset stage, in the row
     - 700 ps
     - 270 ps
   * - ``cfg_*``
     - configuration stage of the row
     - 700 ps
     - 270 ps
   * - ``bist_`` command
     - BIST broadcast stage
     - 700 ps
     - 270 ps
   * - ``out_*``, ``fb_*``
     - spine stage register of the row
     - 400 ps
     - 570 ps
   * - ``bist_`` report
     - BIST collection stage
     - 700 ps
     - 270 ps
   * - ``scan_*`` (shift)
     - top scan routing
     - 4,200 ps of 10,000
     - 5,770 ps


Speed grade 1.1 GHz
===================

Release 1.2 is a faster grade of release 1.1: the same function laid out anew
for a core clock of 1.1 GHz, to take the same place on the chip beside a CPR
and an FEC decoder that run on the same faster clock. It is deferred, and its
layout and figures stay those of release 1.1's function, without the
datapath and BIST timing mends of release 1.3. Its RTL is release 1.1's
patched copy (``ID`` 0x4353_4302, ``BIST_STATUS[3]``), in base layers, with
the spare cells and revision ties of the 1.1 base, so the grade can take metal
changes too. Modules, instances, clocks, modes and port prefixes are those of
release 1.1. The grade's sign-off configurations are ``csc_slice_1100mhz`` and
``csc_top_1100mhz``, and release 1.1 keeps building as it does.

Every budget that is a share of the period keeps its share, because the
parts on the other side of the port run on the same clock. The windows that
are left for our side shrink with the period.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - figure
     - release 1.1
     - 1.1 GHz grade
     - derivation
   * - ``clk`` in ``func`` and ``bist``
     - 1.0 ns
     - 0.909 ns
     - 1 / 1.1 GHz; setup at SS, 0.63 V, 100 C with 5% OCV, hold at FF
   * - uncertainty
     - 30 / 8 ps
     - 30 / 8 ps
     - setup / hold, every mode
   * - ``hclk``, scan shift
     - 2.5 ns, 10 ns
     - 2.5 ns, 10 ns
     - ``hclk`` asynchronous to ``clk``
   * - CPR input, slip feedback output
     - 650 ps
     - 591 ps
     - 65% of the period, the CPR's share
   * - CPR window on our side
     - 320 ps
     - 288 ps
     - 909 − 591 − 30
   * - FEC output
     - 450 ps
     - 409 ps
     - 45% of the period
   * - FEC window on our side
     - 520 ps
     - 470 ps
     - 909 − 409 − 30
   * - AHB-Lite, scan ports
     - 1.1 ns, 4 ns
     - 1.1 ns, 4 ns
     - on ``hclk`` and the tester's clock, so unchanged
   * - slice spine ports (``in_*``, ``out_*``, ``fb_*``)
     - 400 ps
     - 364 ps
     - 40% of the period for the spine; the slice keeps 909 − 30 − 364 = 515 ps
   * - slice remote ports (``cfg_*``, ``rst_n``, ``bist_*``)
     - 700 ps
     - 636 ps
     - 70% of the period for the top; the slice keeps 243 ps
   * - latency
     - at most 272 cycles
     - at most 272 cycles
     - 263 cycles in the pipeline, the same count of cycles
   * - throughput
     - 64 symbols a cycle, 64 GBd
     - 64 symbols a cycle, 70.4 GBd
     - 8 slices of 8 symbols at the core clock
   * - BIST length
     - 6,000 core cycles
     - 6,000 core cycles
     - 5,120 operations and the report pipeline
   * - outline
     - slice 12,150 to 12,400 um², top at most 172,500 um²
     - the same
     - the grade takes release 1.1's place
   * - layers, SLVT, static IR
     - M6 and M7, 25% a level, 1% and 2%
     - the same
     - slice and top
   * - assumed macro power
     - 3.0 mW a 128x64, 2.0 mW a 256x32
     - 3.3 mW, 2.2 mW
     - dynamic power follows the clock, so ×1.1
   * - own margins
     - 50 ps SRAM setup reserve; 25 ps setup and 10 ps hold on every ``cpr_`` and ``fec_`` port path
     - the same
     - in sign-off and in flat timing, which is met in every mode

The CPR window is the tightest figure. A CPR input is timed from the mean
clock arrival at our registers, with the 5% derates on both sides of the path
and no pessimism removed, so about a tenth of the clock insertion is lost to
it at SS for setup and at FF for hold. At 1.0 GHz the worst CPR port path had
33 ps of setup slack, so 32 ps less window would have left about 1 ps against
the 25 ps margin. The grade shortens the tree instead of the logic. Its clock
buffers are SLVT at both levels, and ``clk`` enters on the east edge at the
mouth of the channel between slice rows 1 and 2 (y = 401.4 um, M6), about
mid-height, rather than on the south edge, where the tree had to climb the
whole 800 um spine before it reached the north strip.
