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
edge and the FEC strip at the north edge), both of the 1.1 base. The placed levels are in `doc/img/*_placed.png`
(release 1.0).

**Status.** Release 1.0 is commit 91f0607. Release 1.1 is the 1.1 base, both levels laid out anew with spare
cells and the revision of `ID` in tie cells, with a metal change on its top that steps the revision to 0x02
and adds `BIST_STATUS[3]` (`log_overflow`). The slice gives SIGNOFF PASS in a whole run (slice-signoff-9); the base top and the ECO passed every check of their whole runs that had finished when this was written (top-signoff-9, eco-signoff-3), DRC and mutants among those still running. The port paths meet 25 ps of setup and 10 ps of hold in the sign-off command's own timing on the base and the release, and flat timing passes every margin on the release; on the base it misses the 25 ps setup margin by less than 0.05 ps on one CPR output (listed open below). By the requirements' definition the design is signed off
when one `make signoff` run from a clean checkout gives SIGNOFF PASS at every level and our own scripts pass.
That run, the release run of 1.1, has not been made, so release 1.1 is not signed off yet (see *What is open*).

## Targets and results

| target | specification | measured (1.1 base / release 1.1) | run |
|---|---|---|---|
| sustained throughput | 64 symbols a cycle | 64.00 | bench `test=workload`, sign-off bench check |
| CPR port to FEC port | at most 272 cycles | 263 on every engine | bench `test=workload` |
| feedback round trip | equal on every engine | 266 on every engine | bench `test=acquire` vectors |
| BIST of all 80 macros | at most 6,000 core cycles | 5,153 | bench `test=bist` |
| BIST fault cases | pass/fail and the fail log over AHB-Lite | stuck, decoder, transition and coupling faults each logged as March C- predicts, at RTL and on the assembled routed top | bench `test=bist_*`, gatesim-eco-2 |
| `log_overflow` (release 1.1) | set when a failing report finds the log full | 15+2 set, exactly 16 clear, 14+2 clear, 17 set, cleared by a start and a core reset, at RTL; the first four on the ECO'd routed top | eco-signoff-3 bench, gatesim-eco-2 |
| revision | 0x01 on the base, each metal change steps it | 0x4353_4301 / 0x4353_4302 | bench, gatesim-eco-2 |
| sign-off, csc_slice | SIGNOFF PASS | SIGNOFF PASS, whole run with --record | slice-signoff-9 |
| sign-off, csc_top (base) | SIGNOFF PASS | 21 checks passed, every one that had finished (lock, equivalence, crossings, placement, routing, LVS, slack, IR, power, gatesim, bench, coverage and the rest); DRC, mutants, clocks and the record had not finished when this was written, so no verdict is claimed | top-signoff-9 |
| sign-off, csc_top_eco (release's top) | SIGNOFF PASS, with no cell added, moved, removed or resized and no net rerouted beyond the 25 touched | 19 checks passed, every one that had finished, among them lock, frozen (placement, base layers, pins, pin order, outline, clock tree), equivalence with the patched RTL and its synthesis, and slack; DRC, mutants, goals and the record had not finished when this was written | eco-signoff-3 |
| outline, csc_slice | 12,150 to 12,400 um² (goal) | 12,272.8 um² (68.148 x 180.090 um) | slice-signoff-9 |
| outline, csc_top | at most 172,500 um² (goal) | 171,998 um² (214.272 x 802.710 um), unchanged | top-signoff-9 |
| core clock, routed slice, every mode | 1.0 GHz at SS, hold at FF | setup +46.5 ps, hold +6.5 ps (extracted) | slice-signoff-9 |
| core clock, routed top, every mode | 1.0 GHz at SS, hold at FF | setup +33.1 / +29.1 ps, hold +14.0 / +13.9 ps (extracted, slices by their views) | top-signoff-9, eco-signoff-3 |
| CPR and FEC port paths, top | 25 ps of setup at SS, 10 ps of hold at FF (this block's margin) | setup 33.1 / 33.1 ps, hold 14.0 / 13.9 ps, every mode, in the sign-off command's timer | `port-slack` on top-signoff-9 and eco-signoff-3 |
| flat timing, both levels extracted | setup and hold met in every mode | met: setup +25.0 / +18.4 ps, hold +10.0 / +10.0 ps | flat-base-4, flat-eco |
| CPR and FEC port paths, flat | 25 ps of setup, 10 ps of hold | base: **setup 25.0 ps as printed, under the margin by less than 0.05 ps (open)**, hold 13.1 ps; release: 33.6 and 13.0 ps | flat-base-4, flat-eco |
| strips' port registers against the mean arrival of every clk register | within 20 ps at SS and FF | SS −13.6 to +3.3 ps, FF −4.4 to +4.9 ps | flat-base-4 |
| SRAM setup reserve | 50 ps on every SRAM pin path | worst path into a macro 401.4 ps (func) and 323.1 ps (bist) against the clock at SS, 351.4 and 273.1 ps with the reserve counted out; out of one 671.1 ps | `sram-slack` on slice-signoff-9 |
| clock insertion delay and skew | (no limit) | slice 179.7 ps and 11.9 ps at SS; top from the run's report, not written yet | slice-signoff-9, top-signoff-9 |
| static IR drop in the slice | at most 1% | 0.37% | slice-signoff-9 |
| static IR drop at the top, bump feed points | at most 2% | 1.39% VDD (9.73 mV), 1.60% VSS (11.2 mV) | top-signoff-9 |
| power on the workload | (estimate 400 to 450 mW) | about 380.0 mW: the top's cells 65.5 mW (the sum of the run's instance table) and eight slices at 39.31 mW; the run's own figure is in its report, not written yet | top-signoff-9 |
| slice utilization | 54% | 53.3% placed (flow/check_floorplan.py), 54.6% routed (sign-off placement figure) | base-route-2, slice-signoff-9 |
| spare cells | about 1 to 2% of each level | slice 23 groups, 253 cells (1.30%), every register within 21.1 um; top 90 groups, 990 cells (1.32%), within 54.8 um | `make spare-table` on base-route-4 |
| SLVT share | at most 25% a level | slice 2.8% of 19,565 kit cells, top 10.3% of 74,831 (base and release) | `make -f flow/Makefile LEVEL=... vt-share` |
| scan chains | at most 1,000 flops (the plan: 713 in the slice, 911 on the top's clk, with the spares) | slice 6 chains of 706 to 711, top 15 of 907 or 908 (clk) and 1 of 92 (hclk) | base-route-2, base-route-4 |
| synthesized cells | slice about 24,000, top about 14,000 (plan) | slice 16,461, top 31,778 (the release's patched copy 31,856) | sign-off size check |
| mutants | 26 of 30, 14 of 20 in control | slice 100% and 100% in control (slice-signoff-9); the top's and the ECO's draws had not finished | slice-signoff-9, top-signoff-9, eco-signoff-3 |
| coverage | 90% of lines and branches | slice 100% of lines and branches; the top and the ECO pass the coverage check (figures in their reports) | the same runs |
| equivalence | proved | routed slice and routed base top to the RTL and their syntheses; the ECO'd top to the patched RTL's synthesis and the patched RTL (sign-off); placed slice to the RTL in CI | slice-signoff-9, top-signoff-9, eco-signoff-3, CI |
| DRC, LVS and routing | clean | LVS and routing pass at both levels and on the ECO; the slice's DRC passes (36 windows, no marker outside the stock rules); the top's and the ECO's DRC had not finished | the same runs |
| scan shift through every chain | every chain shifts | slice, top and assembled top pass on the routed netlists, base and release | gatesim in top-signoff-9, gatesim-eco-2 |
| gate-level BIST, assembled top | within 6,000 core cycles | 5,153 with no fault and with each fault case | gatesim-eco-2 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | written and read back, 16 files a level; the top's are the ECO'd top's | `make handoff` on eco-route-2 |

Figures named by a sign-off run come from the sign-off command with its own extraction, over every mode at
SS and FF. The SRAM timing comes from the kit's typical-only fakeram views, so every SRAM path figure is an
estimate. The runs are listed in `runs/index.rst` and described in the runs record *Release 1.1*, which also
puts release 1.0, the 1.1 base and release 1.1 side by side. Release 1.0's figures are in the runs record
*Release 1.0*.

## RTL freeze

The RTL is frozen at commit 233d0cf ("Register the slip events and slice resets in each spine row"). Every
RTL change after it names its reason (a report, a review finding or a failing test), and coverage runs in CI
from here on. Changes since the freeze:

- `csc_trellis.sv`: the spread assertion waits for the first restart, because the path metrics have no reset
  and the top's gate-level sign-off runs failed it at the first clock edge from a random start (failing test).
  The assertion is left out of synthesis, and the slice's synthesized netlist is the same file as before.
- `csc_revision.sv` (new) and `csc_reg_bank.sv`: release 1.1's base makes the block ready for metal changes.
  `ID[7:0]` comes from a tie cell a bit, so that a change in metal can step the revision; `ID` still reads
  0x4353_4301. The netlists after synthesis change by those eight tie cells only, and the layout adds the spare
  cells (specification, section *Spare cells and metal changes*). Spare cells are the reason for this change
  after the freeze. The metal change itself stays out of `rtl/`: it is the patch `eco/release-1.1.patch`.

## What is open

- The release run of 1.1 (a clean clone, `make signoff` and `make handoff`, recorded as *Release 1.1*) has not
  been made. Its parts were run on the same files one by one (runs record *Release 1.1*), but not as one
  `make signoff`, and not from a clean clone; the `lock` item was seen to pass only in this working copy.
- Flat timing on the 1.1 base reads 25.0 ps of setup (as printed) on the CPR output `cpr_fb_quad[24]`,
  under the 25 ps margin by less than 0.05 ps, so `make signoff` would exit 1 on the base's flat timing
  (`signoff/pending`, `flat-timing`). The reference register that flat timing takes for the port budgets
  (the `clk` register nearest the block's mean arrival) decides it; the top alone reads 33.1 ps, and flat
  timing on the release reads 33.6 ps. The CPR inputs' hold, release 1.0's open margin, is closed: 13.1 ps on
  the base and 13.0 ps on the release, against 6.9 ps in release 1.0 (runs record *Release 1.1*).
- One surviving mutant, 18 (the armed synchronizer's first stage stuck at 1), argued undetectable at the
  specified clocks (runs record *Mutants*).
- The top's bist mode is timed with the slice's func-mode views, since a hardened block has one view a
  corner; the collar paths inside the slices are covered by the slice's own bist-mode timing and by flat
  timing in bist mode.
- The top's DRC judges a draw of windows in each sign-off run; release 1.0's three draws covered 654 of its
  1,782 windows, and the 1.1 base's layout has had one draw a run.
- The SRAM figures rest on the kit's typical-only fakeram abstracts, and the fakeram cells are empty in the GDS.
- The ECO's route leaves 8 places where a new wire stands inside the doubled spacing of a clock net's
  non-default rule (the router's DRT-9801 warning); no DRC rule counts it, and its effect on crosstalk is not
  analysed.
- A `log_overflow` that set one cycle late would pass the bench, whose status reads are about 22 cycles apart;
  the same-edge rule is checked only where a read lands (the patched bench's author found this by a probe).

## Hand-off

`make handoff` builds both levels and the ECO, and writes the slice's views and the ECO'd top's into
`build/handoff/LEVEL`: the GDS (the
top's with the slices' layout merged), the LEF abstract, Liberty at SS, TT and FF, the routed netlist, the
SPEF of the final extraction, the SDC of every mode and corner written out with its reference pins and case
analysis resolved, and a manifest with sizes and SHA-256. Every view is read back before the manifest is
written. `doc/integration.rst` gives what a chip team integrates from: pin tables, partition budgets, clocks,
SRAM power, supply, test and sizes.

## Releases

Release 1.0 is commit 91f0607 (an earlier version of this file said "tag `v1.0`"; no tag was published, and a
release is named by its commit). Its run, release-1.0, rebuilt both levels from a clean clone and gave
SIGNOFF PASS at both levels in the release form; our flat timing failed its 10 ps hold margin on the CPR inputs
(6.9 ps), so `make signoff` exited 1. The port path figures of 25.1 / 13.2 ps that its records give came from
the router's timer; the sign-off command read 23.9 / 13.9 ps, under the 25 ps setup margin (runs record
*Release 1.1*, section *The 1.2 ps of release 1.0*). It rebuilds from commit 91f0607 with `make signoff`.

Release 1.1 is built from this repository: `make slice-final top-final` builds the 1.1 base from the frozen
sources, and `make eco-final` the release's top from it. The change is `eco/release-1.1.patch` (RTL, reference
model, benches, specification and interface text), which `make eco-tree` applies to a copy in
`build/eco/src`; `make eco-map` maps its logic (`eco/csc_top_logic.txt`) onto the base's spare cells and
writes `eco/csc_top.changes`; `make eco-final` applies those edits to the base's routed top and routes only
the touched nets. `signoff/csc_top_eco.toml` judges the result. `make signoff` builds all three and runs the
sign-off command on the slice, the base top and the ECO, and our own scripts; `make handoff` writes the
slice's views and the ECO'd top's.

| figure | release 1.0 | 1.1 base | release 1.1 |
|---|---|---|---|
| top setup / hold, sign-off | +23.9 / +11.1 ps | +33.1 / +14.0 ps | +29.1 / +13.9 ps |
| port paths, sign-off timer | 23.9 / 13.9 ps | 33.1 / 14.0 ps | 33.1 / 13.9 ps |
| port paths, flat timing | 26.0 / 6.9 ps | 25.0 / 13.1 ps | 33.6 / 13.0 ps |
| slice setup / hold | +44.8 / +9.8 ps | +46.5 / +6.5 ps | same slice |
| slice power, IR | 39.33 mW, 0.60% | 39.31 mW, 0.37% | same slice |
| top power, IR | 381.1 mW, 1.50% / 1.69% | about 380.0 mW, 1.39% / 1.60% | not analysed apart (8 spare cells on) |
| SLVT share, slice / top | 2.1% / 10.3% | 2.8% / 10.3% | 2.8% / 10.3% |
| spare cells | none | 253 / 990 | 8 used, 2 spare ties |
| `ID` | 0x4353_4301 | 0x4353_4301 | 0x4353_4302 |

The runs record *Release 1.1* gives the runs behind each figure.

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
Release 1.1 adds `make eco-tree` (the patched copy), `make eco-map` (the change's edits onto the spare cells),
`make eco-final` (the ECO'd top in `build/csc_top_eco`), `make -f flow/Makefile LEVEL=... spare-table` (the spare
tables, `SPARE_CHECK=1` compares them with the committed ones) and `make gatesim-eco` (the gate-level runs with
the patched bench); `make signoff` runs them all, with the sign-off command on `signoff/csc_top_eco.toml`.
`make -f flow/Makefile LEVEL=csc_top bump-feeds` writes the top's supply feed points into its sign-off
configuration and `doc/csc_top_bumps.csv` from the routed layout.

`build/` is where every result goes; it is not committed.

## Tools

The project needs the installed sign-off command `signoff`, which judges every level
(`signoff/csc_slice.toml`, `signoff/csc_top.toml`, `signoff/csc_top_eco.toml` for the metal change, limits in `signoff/*.limits.toml`). Synthesis, place and
route, simulation and equivalence run on the tools named in `tools/README.rst`, which also gives their versions
and the step each one runs. OpenROAD draws the layout pictures, and Verilator runs the sign-off bench.
