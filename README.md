# Skalica-CSC

Skalica-CSC is the cycle-slip detector and corrector of a 400ZR coherent DSP, built in ASAP7 for a 1.0 GHz
core clock. Each of eight carrier-recovery engines feeds one copy of a hardened partition (`csc_slice`), which
finds the engine's quadrant slips with a four-state trellis helped by QPSK pilots, rotates every symbol back
before the FEC decoder, flags and counts each slip and reports it back to the carrier recovery. The top
(`csc_top`) holds the eight slices around a pipelined spine, the AHB-Lite registers and slip counters, and the
memory BIST controller for the 80 SRAMs. The design is described in `doc/specification.rst`, its ports and
registers in `doc/interface.rst`, and the review of its plan in `doc/design_review.rst`.

<img src="doc/img/csc_slice_placed.png" width="140" alt="placed csc_slice"> The placed slice: eight
delay-buffer SRAMs on the west edge, the two survivor SRAMs at mid-height, every pin on the spine-facing east
edge. The placed top is in `doc/img/csc_top_placed.png`.

**The design is not signed off.** The slice passes the whole sign-off run (`SIGNOFF PASS csc_slice`, runs
record *Slice routing and sign-off*). The top has its clock tree and stops at global route, 75 ps short and over
capacity after repair (runs record *Top clock tree and global route*); its routing, GDS and sign-off run have
not been made yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | 64 symbols a cycle | 64.00 | bench `test=workload`, sign-off bench check (runs/index.rst, bench-mutants-2) |
| CPR port to FEC port | at most 272 cycles | 263 on every engine | bench `test=workload` |
| feedback round trip | equal on every engine | 266 on every engine | bench `test=acquire` vectors |
| BIST of all 80 macros | at most 6,000 core cycles | 5,153 | bench `test=bist` |
| sign-off, csc_slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks | slice-signoff-3 |
| core clock, routed slice, every mode | 1.0 GHz at SS, hold at FF | setup +44.6 ps, hold +10.1 ps (extracted) | slice-signoff-3 |
| static IR drop in the slice | at most 1% | 0.43% | slice-signoff-3 |
| slice power on the workload | (estimate) | 39.3 mW, each 128x64 SRAM at the assumed 3 mW | slice-signoff-3 |
| core clock at SS, placed top | 1.0 GHz, WNS ≥ 0 at sign-off | WNS −47.3 ps, TNS −54 ps (placement estimate) | top-place-14 |
| slice utilization | 54% | 54.3% routed | slice-signoff-3 |
| channels between slices | at most 12 um | 5.94 um | top-place-14 |
| SLVT share | at most 25% a level | slice 4.5%, top 1.4% placed | slice-place-1, top-place-14 |
| scan chains | at most 1,000 flops | slice 6 chains of 704 to 706, top 15 of 865 to 866 (clk) and 1 of 92 (hclk) | slice-place-1, top-place-14 |
| synthesized cells | slice about 24,000, top about 14,000 (plan) | slice 16,461, top 31,901 | first synthesis |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | bench-mutants-2 |
| coverage | 90% of lines and branches | top 99.4% and 98.6%, slice 100% and 100% | sign-off coverage check, both levels |
| clock-domain crossings | every crossing listed and of its scheme | 10 of 10 items pass on the placed top | `signoff run signoff/csc_top.toml --only crossings -D stage=5_dpl` |
| equivalence, placed slice netlist to RTL | proved | proved (29 s) | CI, `make equiv-ci` |
| four-state reset check | no unknown control output after reset | passes on RTL and on the slice netlist | CI, `make xcheck-ci` |
| scan shift through every chain | every chain shifts | slice, top and assembled top pass (47,483 flops) | `make gatesim` on the placed netlists |
| gate-level BIST, assembled top | within 6,000 core cycles | 5,153, and a stuck bit is logged where it was put | `make gatesim` on the placed netlists |
| top: hold, IR drop, DRC, LVS; flat timing with parasitics | see the specification | not run yet | |

Figures without a sign-off run behind them are the flow's own estimates at the slow corner with ideal clocks.
The SRAM timing comes from the kit's typical-only fakeram views, so every SRAM path figure is an estimate.

## RTL freeze

The RTL is frozen at commit 233d0cf ("Register the slip events and slice resets in each spine row"). Every
RTL change after it names its reason (a report, a review finding or a failing test), and coverage runs in CI
from here on.

## What is open

- The top's detailed routing, extraction and GDS, then its full `signoff run` and flat timing with the
  extracted parasitics of both levels. Global route leaves the clock spread at 168 ps and adds 52,000 buffers
  on nets into or over the slices, which overflow the re-route.
- Two surviving mutants that no test can see at the specified clocks (runs/2026-12-21-mutants.rst).
- The top's bist mode is timed with the slice's func-mode views, since a hardened block has one view a
  corner; the collar paths inside the slices are covered only by the slice's own bist-mode timing.

## Building and testing

The test command is `make test` (CI calls it through `.ci/run`). It runs the reference model's tests, the
sign-off command's bench and mutant checks on both levels, both syntheses, the slice's flow to detailed
placement with its layout and floorplan checks, equivalence of the placed slice netlist, the early sign-off of
both levels, the four-state reset check and the scan shift through the slice's chains. It takes about 25
minutes. Other targets: `make vectors` (regenerates tests/cases from the
model), `make synth`, `make slice-place`, `make top-place`.

`build/` is where every result goes; it is not committed.

## Tools

The project needs the installed sign-off command `signoff`, which judges every level
(`signoff/csc_slice.toml`, `signoff/csc_top.toml`, limits in `signoff/*.limits.toml`). Synthesis, place and
route, simulation and equivalence run on the tools named in `tools/README.rst`, which also gives their versions
and the step each one runs. OpenROAD draws the layout pictures, and Verilator runs the sign-off bench.
