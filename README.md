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
slice-signoff-5) and so does the top on the layout that the committed flow builds, the slices' GDS merged into
its own (`SIGNOFF PASS csc_top`, 29 checks, top-signoff-5): setup +6.4 ps at SS and hold +4.2 ps at FF in
every mode, IR drop 1.47% on VDD and 1.61% on VSS from the bump feed points, no DRC marker outside the stock
rules, LVS and routing clean. Flat timing across both levels meets every mode (setup +2.9 ps, hold +1.2 ps),
and our own gate-level checks pass on the routed netlists: scan shift, BIST and the four-state reset check.
The runs records *Top routing and sign-off* and *Whole sign-off of the top* give the details.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | 64 symbols a cycle | 64.00 | bench `test=workload`, sign-off bench check (runs/index.rst, bench-mutants-2) |
| CPR port to FEC port | at most 272 cycles | 263 on every engine | bench `test=workload` |
| feedback round trip | equal on every engine | 266 on every engine | bench `test=acquire` vectors |
| BIST of all 80 macros | at most 6,000 core cycles | 5,153 | bench `test=bist` |
| sign-off, csc_slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks (its record check writes the figures and does not compare them) | slice-signoff-5 |
| sign-off, csc_top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top-signoff-5 |
| core clock, routed slice, every mode | 1.0 GHz at SS, hold at FF | setup +43.7 ps, hold +9.8 ps (extracted) | slice-signoff-5 |
| core clock, routed top, every mode | 1.0 GHz at SS, hold at FF | setup +6.4 ps, hold +4.2 ps (extracted, slices by their views) | top-signoff-5 |
| flat timing, both levels extracted | setup and hold met | setup +2.9 ps at SS, hold +1.2 ps at FF, every mode met | flat routed_5 on top-route-7 |
| port registers against their mean clock arrival | within 50 ps at every corner (func, bist) | slice 8.5 ps, top 15.4 ps | slice-signoff-5, top-signoff-5 |
| clock insertion delay and skew | (no limit) | slice 203 ps and 27.2 ps, top 535 ps and 28.8 ps, at SS | slice-signoff-5, top-signoff-5 |
| static IR drop in the slice | at most 1% | 0.61% VDD, 0.50% VSS | slice-signoff-5 |
| static IR drop at the top, bump feed points | at most 2% | 1.47% VDD, 1.61% VSS | top-signoff-5 |
| power on the workload | (estimate 400 to 450 mW) | 379.4 mW: the top's cells and eight slices at 39.35 mW each, every 128x64 SRAM at the assumed 3 mW | top-signoff-5 |
| slice utilization | 54% | 53.1% placed (flow/check_floorplan.py), 54.4% routed (sign-off placement figure) | top-route-7, slice-signoff-5 |
| channels between slices | at most 12 um | 5.96 um | top-route-7, `make -f flow/Makefile LEVEL=csc_top check` |
| SLVT share | at most 25% a level | slice 2.0% of 19,327 kit cells, top 8.2% of 69,463, routed (taps, fill and decap aside) | top-route-7, `make -f flow/Makefile LEVEL=... vt-share` |
| scan chains | at most 1,000 flops | slice 6 chains of 703 to 707, top 15 of 901 or 902 (clk) and 1 of 92 (hclk); each ends on a register known after reset | top-route-7 |
| synthesized cells | slice about 24,000, top about 14,000 (plan) | slice 16,461, top 31,909 | first synthesis |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | bench-mutants-2, CI |
| coverage | 90% of lines and branches | top 99.4% and 98.6%, slice 100% and 100% | sign-off coverage check, both levels |
| clock-domain crossings | every crossing listed and of its scheme | 10 of 10 items pass on the routed top | top-signoff-5 |
| equivalence | proved | routed top to its synthesis and to the RTL, routed slice to the RTL (sign-off); placed slice to the RTL in CI | top-signoff-5, slice-signoff-5, CI |
| DRC, LVS and routing | clean | both levels pass (the slice's GDS traced to its pins at the top; the top's DRC on 357 of its 1,782 windows) | top-signoff-5, slice-signoff-5 |
| four-state reset check | no unknown control output after reset | passes on the RTL, the synthesized slice, the routed slice and the assembled routed top (5,001 checks, `scan_out` included) | CI, `make xcheck`, `make xcheck-gates` on top-route-7 |
| scan shift through every chain | every chain shifts | slice, top and assembled top pass on the routed netlists (47,483 flops) | `make gatesim` on top-route-7 |
| gate-level BIST, assembled top | within 6,000 core cycles | 5,153, and a stuck bit is logged where it was put | `make gatesim` on top-route-7 |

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

- The CPR inputs' window is narrow. Against the mean arrival of every clk register, the slices' included, the
  south strip's clock comes about 80 ps early at SS and about 50 ps late at FF, because its branch of the tree
  carries more wire and less cell delay than the rest, so the hold buffers on those inputs have little room.
  The committed layout meets setup by 6.4 ps and hold by 4.2 ps in the top's sign-off (whose clocks check,
  against the top's own registers, reads 15.4 ps), and by 2.9 ps and 1.2 ps in flat timing. Rebalancing that
  branch has not been done. The threshold swaps of the 9_eco stage (`flow/csc_top_eco.txt`) were chosen on an
  earlier layout; on this one they cost the worst hold path some of its margin.
- Two surviving mutants that no test can see at the specified clocks (runs record *Mutants*), both noted again
  by top-signoff-5.
- The top's bist mode is timed with the slice's func-mode views, since a hardened block has one view a
  corner; the collar paths inside the slices are covered by the slice's own bist-mode timing and by flat
  timing in bist mode.
- The top's DRC runs on the 357 windows that the sign-off command draws, a fifth of the die. A second draw
  (`--seed 2`) passed on the previous layout (top-signoff-4); the remaining windows have not been run.

## Building and testing

The test command is `make test` (CI calls it through `.ci/run`). It runs the reference model's tests, the
sign-off command's bench and mutant checks on both levels, both syntheses, the slice's flow to detailed
placement with its layout and floorplan checks, equivalence of the placed slice netlist, the early sign-off of
both levels, the four-state reset check and the scan shift through the slice's chains. It takes about 20
minutes. Other targets: `make vectors` (regenerates tests/cases from the
model), `make synth`, `make slice-place`, `make top-place`, `make slice-final`, `make top-final`, and `make signoff`,
which rebuilds both levels to GDS and runs the sign-off command on each and our own checks (flat timing, scan
shift and BIST on the routed netlists, the four-state check on the routed slice and on the assembled top, the
placed floorplan check and the SLVT share of each level); the top's sign-off run alone took 58 minutes at
`SIGNOFF_JOBS=12` (top-signoff-4 and -5), most of it in the DRC. Both levels build from the floorplan to GDS
in about 12 minutes on this 15-core machine at the pinned thread counts (top-route-7), and a build in a clean
clone gave the same files byte for byte.
`make -f flow/Makefile LEVEL=csc_top bump-feeds` writes the top's supply feed points into its sign-off
configuration and `doc/csc_top_bumps.csv` from the routed layout.

`build/` is where every result goes; it is not committed.

## Tools

The project needs the installed sign-off command `signoff`, which judges every level
(`signoff/csc_slice.toml`, `signoff/csc_top.toml`, limits in `signoff/*.limits.toml`). Synthesis, place and
route, simulation and equivalence run on the tools named in `tools/README.rst`, which also gives their versions
and the step each one runs. OpenROAD draws the layout pictures, and Verilator runs the sign-off bench.
