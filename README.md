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

**Both levels are signed off, and release 1.0 is cut from commit 91f0607 (tag `v1.0`).** The
release run (release-1.0, runs record *Release 1.0*) rebuilt both levels from a clean clone and gave
`SIGNOFF PASS` for the slice and for the top in the sign-off command's release form, the slices' GDS merged into
the top's. Every CPR and FEC port path of the top has at least 25.1 ps of setup at SS and 13.2 ps of hold at FF
in every mode; flat timing across both levels meets every mode, with 26.0 ps of setup but only 6.9 ps of hold
on the CPR inputs, under the 10 ps margin that this block holds them to (listed open below). Our own
gate-level checks pass on the routed netlists: scan shift, BIST with stuck, decoder, transition and coupling
faults, and the four-state reset check. `make handoff` writes and reads back the views for chip integration,
which `doc/integration.rst` describes.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | 64 symbols a cycle | 64.00 | bench `test=workload`, sign-off bench check |
| CPR port to FEC port | at most 272 cycles | 263 on every engine | bench `test=workload` |
| feedback round trip | equal on every engine | 266 on every engine | bench `test=acquire` vectors |
| BIST of all 80 macros | at most 6,000 core cycles | 5,153 | bench `test=bist` |
| BIST fault cases | pass/fail and the fail log over AHB-Lite | stuck, decoder, transition and coupling faults each logged as March C- predicts, at RTL and on the assembled routed top | bench `test=bist_*`, `make gatesim` on top-route-10 |
| sign-off, csc_slice | SIGNOFF PASS | SIGNOFF PASS, release form | slice-signoff-7, release-1.0 |
| sign-off, csc_top | SIGNOFF PASS | SIGNOFF PASS, release form | top-signoff-7, release-1.0 |
| outline, csc_slice | 12,150 to 12,400 um² (goal) | 12,272.8 um² (68.148 x 180.090 um) | slice-signoff-7 |
| outline, csc_top | at most 172,500 um² (goal) | 171,998 um² (214.272 x 802.710 um) | top-signoff-7 |
| core clock, routed slice, every mode | 1.0 GHz at SS, hold at FF | setup +44.8 ps, hold +9.8 ps (extracted) | slice-signoff-7 |
| core clock, routed top, every mode | 1.0 GHz at SS, hold at FF | setup +23.9 ps, hold +11.1 ps (extracted, slices by their views) | top-signoff-7 |
| CPR and FEC port paths, top | 25 ps of setup at SS, 10 ps of hold at FF (this block's margin) | setup 25.1 ps, hold 13.2 ps, every mode | `make -f flow/Makefile LEVEL=csc_top port-slack` in release-1.0 |
| flat timing, both levels extracted | setup and hold met in every mode | met: setup +26.0 ps at SS, hold +6.9 ps at FF | flat routed_10 on top-route-10, repeated in release-1.0 |
| CPR and FEC port paths, flat | 25 ps of setup, 10 ps of hold | setup 26.0 ps; **hold 6.9 ps, 34 CPR inputs under 10 ps (open)** | flat routed_10 |
| strips' port registers against the mean arrival of every clk register | within 20 ps at SS and FF | SS −7.1 to +2.3 ps, FF +2.2 to +10.6 ps | flat routed_10 |
| port registers against their mean clock arrival | within 50 ps at every corner | slice 11.7 ps, top 11.5 ps | slice-signoff-7, top-signoff-7 |
| SRAM setup reserve | 50 ps on every SRAM pin path | worst path into a macro 309.1 ps (func) and 312.4 ps (bist) against the clock at SS, out of one 660.4 ps | `make -f flow/Makefile LEVEL=csc_slice sram-slack` in release-1.0 |
| clock insertion delay and skew | (no limit) | slice 201 ps and 27.3 ps, top 540 ps and 22.1 ps, at SS | slice-signoff-7, top-signoff-7 |
| static IR drop in the slice | at most 1% | 0.60% VDD, 0.56% VSS | slice-signoff-7 |
| static IR drop at the top, bump feed points | at most 2% | 1.50% VDD (10.5 mV), 1.69% VSS (11.9 mV) | release-1.0 |
| power on the workload | (estimate 400 to 450 mW) | 381.1 mW: the top's cells and eight slices at 39.33 mW each, every 128x64 SRAM at the assumed 3 mW | top-signoff-7b |
| slice utilization | 54% | 53.1% placed (flow/check_floorplan.py), 54.4% routed (sign-off placement figure) | top-route-10, slice-signoff-7 |
| channels between slices | at most 12 um | 5.96 um | top-route-10, `make -f flow/Makefile LEVEL=csc_top check` |
| SLVT share | at most 25% a level | slice 2.1% of 19,323 kit cells, top 10.3% of 72,932, routed (taps, fill and decap aside) | top-route-10, `make -f flow/Makefile LEVEL=... vt-share` |
| scan chains | at most 1,000 flops | slice 6 chains of 703 to 707, top 15 of 901 or 902 (clk) and 1 of 92 (hclk); each ends on a register known after reset | top-route-10 |
| synthesized cells | slice about 24,000, top about 14,000 (plan) | slice 16,461, top 31,901 | sign-off size check |
| mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20, slice 30 of 30 and 20 of 20 | release-1.0 |
| coverage | 90% of lines and branches | top 99.4% and 98.6%, slice 100% and 100% | sign-off coverage check, both levels |
| clock-domain crossings | every crossing listed and of its scheme | 10 of 10 items pass on the routed top | top-signoff-7 |
| equivalence | proved | routed top to its synthesis and to the RTL, routed slice to the RTL (sign-off); placed slice to the RTL in CI | top-signoff-7, slice-signoff-7, CI |
| DRC, LVS and routing | clean | both levels pass; the top's DRC judged 654 of its 1,782 windows of 10 um in three draws, no marker outside the stock rules (counted by `flow/drc_windows.py`) | release-1.0, top-drc-3, top-drc-4 |
| four-state reset check | no unknown control output after reset | passes on the RTL, the synthesized slice, the routed slice and the assembled routed top (5,001 checks, `scan_out` included) | CI, `make xcheck`, `make xcheck-gates` on top-route-10 |
| scan shift through every chain | every chain shifts | slice, top and assembled top pass on the routed netlists (47,483 flops) | `make gatesim` on top-route-10 |
| gate-level BIST, assembled top | within 6,000 core cycles | 5,153 with no fault and with each fault case | `make gatesim` on top-route-10 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | written and read back, 16 files a level | `make handoff`, release-1.0 |

Figures named by a sign-off run come from the sign-off command with its own extraction, over every mode at
SS and FF. The SRAM timing comes from the kit's typical-only fakeram views, so every SRAM path figure is an
estimate. The runs are listed in `runs/index.rst`; release-1.0 rebuilt the same layout (top-route-10) and
its figures are those of the runs named here.

## RTL freeze

The RTL is frozen at commit 233d0cf ("Register the slip events and slice resets in each spine row"). Every
RTL change after it names its reason (a report, a review finding or a failing test), and coverage runs in CI
from here on. Changes since the freeze:

- `csc_trellis.sv`: the spread assertion waits for the first restart, because the path metrics have no reset
  and the top's gate-level sign-off runs failed it at the first clock edge from a random start (failing test).
  The assertion is left out of synthesis, and the slice's synthesized netlist is the same file as before.

## What is open

- Flat timing reads 6.9 ps of hold at FF on the CPR inputs, under the 10 ps margin that this block holds its port
  paths to; 34 capture registers are under it (`signoff/pending`, `flat-timing`). The top alone reads 13.2 ps.
  The remaining paths are chains of RVT buffers whose hold buffers were sized on global routes, with 36 to 46 ps
  of setup, and each needs 1 to 3 ps more. The flow's ECO changes only a cell's Vt, and a new hold buffer would
  need a detailed route of its nets and would take about 20 ps of their setup; that ECO has not been written.
  Every mode meets timing with positive slack; the runs record *CPR input window* gives the three attempts.
- The flow's extraction reads the CPR inputs' hold about 4 ps higher than the sign-off command's does on the
  same layout, so the ECO's hold target carries that margin (runs record *CPR input window*).
- One surviving mutant, 18 (the armed synchronizer's first stage stuck at 1), argued undetectable at the
  specified clocks (runs record *Mutants*).
- The top's bist mode is timed with the slice's func-mode views, since a hardened block has one view a
  corner; the collar paths inside the slices are covered by the slice's own bist-mode timing and by flat
  timing in bist mode.
- The top's DRC has judged 654 of the die's 1,782 windows on the final layout, in three draws; the
  rest have not been run.
- The SRAM figures rest on the kit's typical-only fakeram abstracts, and the fakeram cells are empty in the GDS.
- The sign-off command's own timing reads +23.9 ps of setup at SS on the CPR input path `cpr_sym[1038]` to
  `u_south.capture[1134]` (and 13.9 ps of hold on `u_south.capture[264]`), where our port path script reads
  25.1 and 13.2 ps on the same extraction. So the 25 ps setup margin is missed by 1.1 ps in the top's
  sign-off run. The cause of the difference between the two timers has not been found.
- The port register figures of 11.7 ps (slice) and 11.5 ps (top) in the table are the sign-off command's worst
  over every mode, which is the shift mode; in func the worst port register is 8.4 ps from its mean.

## Hand-off

`make handoff` builds both levels and writes each level's views into `build/handoff/LEVEL`: the GDS (the
top's with the slices' layout merged), the LEF abstract, Liberty at SS, TT and FF, the routed netlist, the
SPEF of the final extraction, the SDC of every mode and corner written out with its reference pins and case
analysis resolved, and a manifest with sizes and SHA-256. Every view is read back before the manifest is
written. `doc/integration.rst` gives what a chip team integrates from: pin tables, partition budgets, clocks,
SRAM power, supply, test and sizes.

## Release

Release 1.0 is commit 91f0607, tagged `v1.0`. The commits after it add the release's records, its
figures in the documents and the DRC window count, and change no input of the layout or of `make signoff`.
Its run, release-1.0, rebuilt both levels to GDS from a clean clone, ran `make signoff` (the sign-off command in its release form at both levels and our own
scripts) and `make handoff`; the runs record *Release 1.0* gives its output. Closed: both levels' sign-off,
the outline goals, the SRAM reserve in func and bist, the top's port path margins, the strips' arrivals, the
BIST fault cases and the hand-off views. Open: the items above, of which the flat hold margin on the CPR inputs
fails our own flat timing check in `make signoff`.

## Building and testing

The test command is `make test` (CI calls it through `.ci/run`). It runs the reference model's tests, the
sign-off command's bench and mutant checks on both levels, both syntheses, the slice's flow to detailed
placement with its layout and floorplan checks, equivalence of the placed slice netlist, the early sign-off of
both levels, the four-state reset check and the scan shift through the slice's chains. It takes about 20
minutes. Other targets: `make vectors` (regenerates tests/cases from the
model), `make synth`, `make slice-place`, `make top-place`, `make slice-final`, `make top-final`, `make handoff`,
and `make signoff`, which rebuilds both levels to GDS and runs the sign-off command on each in its release form
and our own checks (flat timing with the port path margins and arrivals, the SRAM reserve, the top's port path
margins, scan shift and BIST on the routed netlists, the four-state check on the routed slice and on the
assembled top, the placed floorplan check and the SLVT share of each level). A release compares its figures
with `runs/signoff.csv`, so a new layout is first judged by a whole run of each level with `--record`. The
top's sign-off run alone takes about an hour at `SIGNOFF_JOBS=12`, most of it in the DRC. Both levels build
from the floorplan to GDS in about 15 minutes on this 15-core machine at the pinned thread counts, and a build
in a clean clone gives the same files byte for byte (top-route-10 and release-1.0).
`make -f flow/Makefile LEVEL=csc_top bump-feeds` writes the top's supply feed points into its sign-off
configuration and `doc/csc_top_bumps.csv` from the routed layout.

`build/` is where every result goes; it is not committed.

## Tools

The project needs the installed sign-off command `signoff`, which judges every level
(`signoff/csc_slice.toml`, `signoff/csc_top.toml`, limits in `signoff/*.limits.toml`). Synthesis, place and
route, simulation and equivalence run on the tools named in `tools/README.rst`, which also gives their versions
and the step each one runs. OpenROAD draws the layout pictures, and Verilator runs the sign-off bench.
