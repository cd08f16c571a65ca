# Skalica-CSC

Skalica-CSC is the cycle-slip detector and corrector of a 400ZR coherent DSP, built in ASAP7 for a 1.0 GHz
core clock. Each of eight carrier-recovery engines feeds one copy of a hardened partition (`csc_slice`), which
finds the engine's quadrant slips with a four-state trellis helped by QPSK pilots, rotates every symbol back
before the FEC decoder, flags and counts each slip and reports it back to the carrier recovery. The top
(`csc_top`) holds the eight slices around a pipelined spine, the AHB-Lite registers and slip counters, and the
memory BIST controller for the 80 SRAMs. The design is described in `doc/specification.rst`, its ports and
registers in `doc/interface.rst`, and the review of its plan in `doc/design_review.rst`.

<img src="doc/img/csc_slice_routed.png" width="120" alt="routed csc_slice"> <img src="doc/img/csc_top_routed.png" width="120" alt="routed csc_top">
The routed slice (eight delay-buffer SRAMs on the west edge, the two survivor SRAMs at mid-height, every pin on
the spine-facing east edge) and the routed top (eight slices around the spine, the CPR strip at the south
edge and the FEC strip at the north edge). The placed levels are in `doc/img/*_placed.png`.

**Both levels are signed off.** The slice passes the whole sign-off run (`SIGNOFF PASS csc_slice`,
slice-signoff-4) and so does the top on the layout that the committed flow builds, the slices' GDS merged into
its own (`SIGNOFF PASS csc_top`, 29 checks, top-signoff-4): setup +1.4 ps at SS and hold +6.0 ps at FF in
every mode, IR drop 1.54% on VDD and 1.66% on VSS from the bump feed points, no DRC marker outside the stock
rules, LVS and routing clean. Flat timing across both levels meets every mode, with 0.1 ps of setup to spare.
The four-state reset check, one of our own, still fails on `scan_out` (see What is open). The runs records
*Top routing and sign-off* and *Whole sign-off of the top* give the details.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | 64 symbols a cycle | 64.00 | bench `test=workload`, sign-off bench check (runs/index.rst, bench-mutants-2) |
| CPR port to FEC port | at most 272 cycles | 263 on every engine | bench `test=workload` |
| feedback round trip | equal on every engine | 266 on every engine | bench `test=acquire` vectors |
| BIST of all 80 macros | at most 6,000 core cycles | 5,153 | bench `test=bist` |
| sign-off, csc_slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks | slice-signoff-4 |
| sign-off, csc_top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top-signoff-4 |
| core clock, routed slice, every mode | 1.0 GHz at SS, hold at FF | setup +44.6 ps, hold +10.1 ps (extracted) | slice-signoff-4 |
| core clock, routed top, every mode | 1.0 GHz at SS, hold at FF | setup +1.4 ps, hold +6.0 ps (extracted, slices by their views) | top-signoff-4 |
| flat timing, both levels extracted | setup and hold met | setup +0.1 ps at SS, hold +6.0 ps at FF, every mode met | flat routed_4 on top-route-6 |
| port registers against their mean clock arrival | within 50 ps at every corner (func, bist) | slice 10.6 ps, top 13.2 ps | slice-signoff-4, top-signoff-4 |
| static IR drop in the slice | at most 1% | 0.43% | slice-signoff-4 |
| static IR drop at the top, bump feed points | at most 2% | 1.54% VDD, 1.66% VSS | top-signoff-4 |
| power on the workload | (estimate 400 to 450 mW) | 380.4 mW: the top's cells and eight slices at 39.34 mW each, every 128x64 SRAM at the assumed 3 mW | top-signoff-4 |
| slice utilization | 54% | 54.3% routed | slice-signoff-4 |
| channels between slices | at most 12 um | 5.958 um | top-route-4 |
| SLVT share | at most 25% a level | slice 3.8% of 19,169 cells, top 7.6% of 73,897, routed | slice-signoff-4, top-route-6 |
| scan chains | at most 1,000 flops | slice 6 chains of 705 or 706, top 15 of 901 or 902 (clk) and 1 of 92 (hclk) | top-route-4 |
| synthesized cells | slice about 24,000, top about 14,000 (plan) | slice 16,461, top 31,909 | first synthesis |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | bench-mutants-2, CI |
| coverage | 90% of lines and branches | top 99.4% and 98.6%, slice 100% and 100% | sign-off coverage check, both levels |
| clock-domain crossings | every crossing listed and of its scheme | 10 of 10 items pass on the routed top | top-signoff-4 |
| equivalence | proved | routed top to its synthesis and to the RTL, routed slice to the RTL (sign-off); placed slice to the RTL in CI | top-signoff-4, slice-signoff-4, CI |
| DRC, LVS and routing | clean | both levels pass (the slice's GDS traced to its pins at the top; the top's DRC on 357 of its 1,782 windows) | top-signoff-4, slice-signoff-4 |
| four-state reset check | no unknown control output after reset | passes on the RTL and the synthesized slice; the routed slice and the assembled routed top have `scan_out` unknown for 270 cycles | CI, `make xcheck`, `make xcheck-gates` on top-signoff-4's layout |
| scan shift through every chain | every chain shifts | slice, top and assembled top pass on the routed netlists (47,483 flops) | `make gatesim` on top-signoff-4's layout |
| gate-level BIST, assembled top | within 6,000 core cycles | 5,153, and a stuck bit is logged where it was put | `make gatesim` on top-signoff-4's layout |

Figures named by a sign-off run come from the sign-off command with its own extraction, over every mode at
SS and FF. The SRAM timing comes from the kit's typical-only fakeram views, so every SRAM path figure is an
estimate. The runs are listed in `runs/index.rst`.

## RTL freeze

The RTL is frozen at commit 233d0cf ("Register the slip events and slice resets in each spine row"). Every
RTL change after it names its reason (a report, a review finding or a failing test), and coverage runs in CI
from here on. Changes since the freeze:

- `csc_trellis.sv`: the spread assertion waits for the first restart, because the path metrics have no reset
  and the top's gate-level sign-off runs failed it at the first clock edge from a random start (failing test).
  The assertion is left out of synthesis, and the slice's synthesized netlist is the same file as before.

## What is open

- The four-state reset check fails on `scan_out`, unknown in 270 of its 5,001 checks (core cycles 20 to 289
  after reset), on the routed slice netlist and on the assembled routed top, because each chain ends on a flop
  without a reset. The interface defines `scan_out` in shift mode only; the check stays as written. Ending each
  chain on a flop with a reset would mend it, at the cost of new layouts of both levels.
- The CPR inputs' window is narrow. Against the mean arrival of every clk register, the slices' included, the
  south strip's clock comes about 70 ps early at SS and about 60 ps late at FF, because its branch of the tree
  carries more wire and less cell delay than the rest, so the hold buffers on those inputs have some 30 to 45
  ps to work in. The committed layout meets setup by 1.4 ps in the top's sign-off (whose clocks check, against
  the top's own registers, reads 13.2 ps) and by 0.1 ps in flat timing, after 20 threshold swaps on the
  routed database. Rebalancing that branch has not been done.
- Two surviving mutants that no test can see at the specified clocks (runs record *Mutants*), both noted again
  by top-signoff-4.
- The top's bist mode is timed with the slice's func-mode views, since a hardened block has one view a
  corner; the collar paths inside the slices are covered by the slice's own bist-mode timing and by flat
  timing in bist mode.
- The top's DRC ran on the 357 windows that the sign-off command draws (a fifth of the die); `--seed` draws
  others, and none has been run.

## Building and testing

The test command is `make test` (CI calls it through `.ci/run`). It runs the reference model's tests, the
sign-off command's bench and mutant checks on both levels, both syntheses, the slice's flow to detailed
placement with its layout and floorplan checks, equivalence of the placed slice netlist, the early sign-off of
both levels, the four-state reset check and the scan shift through the slice's chains. It takes about 20
minutes. Other targets: `make vectors` (regenerates tests/cases from the
model), `make synth`, `make slice-place`, `make top-place`, `make slice-final`, `make top-final`, and `make signoff`,
which rebuilds both levels to GDS and runs the sign-off command on each and our own checks (flat timing, scan
shift and BIST on the routed netlists, the four-state check on the routed slice and on the assembled top); the
top's sign-off run alone took 58 minutes at `SIGNOFF_JOBS=12` (top-signoff-4), most of it in the DRC.
`make -f flow/Makefile LEVEL=csc_top bump-feeds` writes the top's supply feed points into its sign-off
configuration and `doc/csc_top_bumps.csv` from the routed layout.

`build/` is where every result goes; it is not committed.

## Tools

The project needs the installed sign-off command `signoff`, which judges every level
(`signoff/csc_slice.toml`, `signoff/csc_top.toml`, limits in `signoff/*.limits.toml`). Synthesis, place and
route, simulation and equivalence run on the tools named in `tools/README.rst`, which also gives their versions
and the step each one runs. OpenROAD draws the layout pictures, and Verilator runs the sign-off bench.
