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

**Status.** Release 1.0 is commit 91f0607. Release 1.1 is commit 0289e40, with one open item: the 1.1 base
(both levels laid out anew with spare cells and the revision of `ID` in tie cells) with a metal change on its top
that steps the revision to 0x02 and adds `BIST_STATUS[3]` (`log_overflow`). Its release run (release-1.1b, runs
record *Release 1.1*) rebuilt every level from a clean clone, byte for byte as the first release run and the
working tree. In that one `make signoff` run the sign-off command in its release form gave SIGNOFF PASS on the
slice and on the base top, and every one of our own scripts passed, so the 1.1 base meets the requirements'
definition of signed off. The release's own top (`signoff/csc_top_eco.toml`) passed 30 checks, `frozen` among
them, and failed one goal: `cells_added` read 1 where no cell was added. The one cell is a spare tie-high that
the base holds with its output open, which the command counts as new once the change connects it. That row is
open in `signoff/pending` as a fault of the command (`csc_top_eco:goals:cells_added`), and our own cell
comparison (`eco-cells`) stands in for it and finds the same 356,664 cells, masters and places. So `make
signoff` exited 2, and release 1.1 is not signed off (see *What is open*).

Release 1.2, a 1.1 GHz speed grade of release 1.1, is in progress: both its sign-off configurations gave
SIGNOFF PASS in the release form in its release run, and two of our own margins in flat timing are still
missed, so it is not signed off (section *Speed grade 1.1 GHz (release 1.2)*).

## Targets and results

| target | specification | measured (1.1 base / release 1.1) | run |
|---|---|---|---|
| sustained throughput | 64 symbols a cycle | 64.00 | bench `test=workload`, sign-off bench check |
| CPR port to FEC port | at most 272 cycles | 263 on every engine | bench `test=workload` |
| feedback round trip | equal on every engine | 266 on every engine | bench `test=acquire` vectors |
| BIST of all 80 macros | at most 6,000 core cycles | 5,153 | bench `test=bist` |
| BIST fault cases | pass/fail and the fail log over AHB-Lite | stuck, decoder, transition and coupling faults each logged as March C- predicts, at RTL and on the assembled routed top | bench `test=bist_*`, release-1.1b |
| `log_overflow` (release 1.1) | set when a failing report finds the log full | 15+2 set, exactly 16 clear, 14+2 clear, 17 set, cleared by a start and a core reset, at RTL; the first four on the ECO'd routed top | release-1.1b (the ECO's bench check and `gatesim-eco`) |
| `log_overflow` on its edge | set on the edge after the report that the log drops, with the count | every edge checked in the 15+2, 16, 14+2, 12+8 and 17 cases by the unit bench of the patched controller; a copy whose bit sets one cycle late fails it (3 misses) | eco-unit-1 (`make eco-overflow-unit eco-overflow-late`, in `make eco-bench` and CI) |
| revision | 0x01 on the base, each metal change steps it | 0x4353_4301 / 0x4353_4302 | bench, release-1.1b (`gatesim-eco`) |
| sign-off, csc_slice | SIGNOFF PASS | SIGNOFF PASS in the release form, 29 checks | release-1.1b (recorded by slice-signoff-9) |
| sign-off, csc_top (base) | SIGNOFF PASS | SIGNOFF PASS in the release form, 30 checks | release-1.1b (recorded by top-record-1) |
| sign-off, csc_top_eco (release's top) | SIGNOFF PASS, with no cell added, moved, removed or resized and no net rerouted beyond the 25 touched | **SIGNOFF FAIL**: 30 checks passed, `frozen` among them (placement, base layers, pins, pin order, outline and clock tree: 0 changes each), 23 nets rerouted, 0 cells removed, moved or resized; `goals` failed on `cells_added` = 1, a spare tie-high that the base holds unconnected (open, `signoff/pending`); `eco-cells`: 0 added, removed, moved, resized or swapped of 356,664 | release-1.1b (recorded by eco-record-1) |
| outline, csc_slice | 12,150 to 12,400 um² (goal) | 12,272.8 um² (68.148 x 180.090 um) | release-1.1b |
| outline, csc_top | at most 172,500 um² (goal) | 171,998 um² (214.272 x 802.710 um), unchanged | release-1.1b |
| core clock, routed slice, every mode | 1.0 GHz at SS, hold at FF | setup +46.5 ps, hold +6.5 ps (extracted) | release-1.1b |
| core clock, routed top, every mode | 1.0 GHz at SS, hold at FF | setup +33.1 / +29.1 ps, hold +14.0 / +13.9 ps (extracted, slices by their views) | release-1.1b |
| CPR and FEC port paths, top | 25 ps of setup at SS, 10 ps of hold at FF (this block's margin) | setup 33.1 / 33.1 ps, hold 14.0 / 13.9 ps, every mode, in the sign-off command's timer | `port-slack` in release-1.1b |
| flat timing, both levels extracted | setup and hold met in every mode | met: setup +34.3 / +18.4 ps, hold +10.0 / +10.0 ps | flat timing in release-1.1b |
| CPR and FEC port paths, flat | 25 ps of setup, 10 ps of hold | setup 34.3 / 33.6 ps, hold 13.1 / 13.0 ps | flat timing in release-1.1b |
| strips' port registers against the mean arrival of every clk register | within 20 ps at SS and FF | SS −13.6 to +3.3 ps, FF −4.4 to +4.9 ps (base) | flat timing in release-1.1b |
| SRAM setup reserve | 50 ps on every SRAM pin path | worst path into a macro 401.4 ps (func) and 323.1 ps (bist) against the clock at SS, 351.4 and 273.1 ps with the reserve counted out; out of one 671.1 ps | `sram-slack` in release-1.1b |
| clock insertion delay and skew | (no limit) | slice 179.7 ps and 11.9 ps at SS (slice-signoff-9); the top's 13,619 `clk` registers from 506.4 to 545.2 ps at SS (mean 521.1 ps) and 319.3 to 344.0 ps at FF, its port registers within 14.7 ps of the mean arrival at SS | slice-signoff-9, release-1.1b (the sign-off timing table) |
| static IR drop in the slice | at most 1% | 0.37% VDD, 0.34% VSS | release-1.1b |
| static IR drop at the top, bump feed points | at most 2% | 1.39% VDD (9.73 mV), 1.60% VSS (11.2 mV), base and release | release-1.1b |
| power on the workload | (estimate 400 to 450 mW) | 379.96 mW with the eight slices at 39.31 mW each, base and release (TT, func) | release-1.1b |
| slice utilization | 54% | 53.3% placed (flow/check_floorplan.py), 54.6% routed (sign-off placement figure) | base-route-2, slice-signoff-9 |
| spare cells | about 1 to 2% of each level | slice 23 groups, 253 cells (1.29% of 19,575), every register within 21.1 um; top 90 groups, 990 cells (1.32% of 74,839), within 54.8 um | `spare-table` in release-1.1b |
| SLVT share | at most 25% a level | slice 2.8% of 19,565 kit cells, top 10.3% of 74,831 (base and release) | `vt-share` in release-1.1b |
| scan chains | at most 1,000 flops (the plan: 713 in the slice, 911 on the top's clk, with the spares) | slice 6 chains of 706 to 711, top 15 of 907 or 908 (clk) and 1 of 92 (hclk) | floorplan checks in release-1.1b |
| synthesized cells | slice about 24,000, top about 14,000 (plan) | slice 16,461, top 31,778 (the release's patched copy 31,856) | sign-off size check |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 20 of 20; base top 29 of 30 (survivor 18) and 20 of 20; ECO 29 of 30 (survivor 18) and 20 of 20 | release-1.1b |
| coverage | 90% of lines and branches | slice 100% and 100%; base top 99.4% of lines, 98.7% of branches; ECO 99.4% and 98.7% | release-1.1b |
| equivalence | proved | routed slice and routed base top to the RTL and their syntheses; the ECO'd top to the patched RTL's synthesis (13,714 of 13,714 registers) and the patched RTL (5 of 45,992 points on random runs, as in the base); placed slice to the RTL in CI | release-1.1b, CI |
| DRC, LVS and routing | clean | LVS and routing pass at both levels and on the ECO; DRC passes on the windows drawn, with no marker outside the stock rules: slice 36 of 133, base top 357 of 1,782, ECO 357 of 1,782 | release-1.1b |
| scan shift through every chain | every chain shifts | slice, top and assembled top pass on the routed netlists, base and release | `gatesim` and `gatesim-eco` in release-1.1b |
| gate-level BIST, assembled top | within 6,000 core cycles | 5,153 with no fault and with each fault case | `gatesim` and `gatesim-eco` in release-1.1b |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | written and read back, 16 files a level; the top's are the ECO'd top's | `make handoff` in release-1.1b |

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

- Release 1.1 is not signed off. In its release runs (release-1.1 and release-1.1b) the release's top failed one goal of its
  configuration, `cells_added` (1, at most 0), so `make signoff` failed (exit 2). No cell was added: the spare
  tie-high `spare_g063_tiehi` stands in the base at the same place, with its output open as every spare
  tie-high's is, and the command counts it as added once the change connects it; its own `frozen` items read
  0 changes, and `frozen.except` does not reach the figure. This is open in `signoff/pending` as a fault of
  the command (a row whose reason starts with 'tool:'). `flow/eco_cells.py` (`eco-cells`, in `make signoff`)
  stands in: 0 cells added, removed, moved, resized or swapped of 356,664. The goal stays at 0.
- One surviving mutant: 18 (the armed synchronizer's first stage stuck at 1), argued undetectable at the
  specified clocks (runs record *Mutants*), in the base's draw and the ECO's. The ECO's mutant 22 of
  release-1.1 (bit 2 of log entry 8 stuck at 0, on slice 1's term) is caught since the patched bench's
  every-macro stuck-bit run also fails slice 1's third SRAM at one address (release-1.1b: 29 of 30).
- The top's bist mode is timed with the slice's func-mode views, since a hardened block has one view a
  corner; the collar paths inside the slices are covered by the slice's own bist-mode timing and by flat
  timing in bist mode.
- The top's DRC judges a draw of windows in each sign-off run: 357 of its 1,782 windows in release-1.1b (the same draw as release-1.1), at
  the base and again on the release; release 1.0's three draws covered 654.
- The SRAM figures rest on the kit's typical-only fakeram abstracts, and the fakeram cells are empty in the GDS.
- The ECO's route leaves 8 places where a new wire stands inside the doubled spacing of a clock net's
  non-default rule (the router's DRT-9801 warning); no DRC rule counts it. eco-spacing-1 gives each place's
  net, driver, coupling and clock arrival (`doc/eco_spacing.rst`, generated by `flow/eco_spacing.py`, in the
  integration notes): every new wire there is static in functional operation, the largest share of a clock
  net's load is 4.5% (`eco_count_over` beside `clknet_11_12__f_clk`, which switches only in a BIST run that
  fills the log), and the nearest sinks move by at most 0.72 ps at SS. No crosstalk analysis was run, and the
  figures come from the sign-off extraction of eco-route-2 and base-route-4, whose wires are those of the
  release (the release run's own sign-off folders were not kept).
- The slice's own hold margin is +6.5 ps, where release 1.0 had +9.8 ps: the worst path is a slice input
  (`in_sym[237]` to `r0_sym[237]`), timed against the register nearest the slice's mean arrival, and on the
  LVT tree its capture register clocks 17 ps after that reference. Inside the top the same paths start at the
  spine's registers, and flat timing reads every hold path at +10.0 ps or more.

- The 1.1 GHz grade (release 1.2) is not signed off. In release-1.2 flat timing read the slip feedback output
  `cpr_fb_quad[15]` at 22.2 ps of setup against our 25 ps margin, and the FEC registers up to 22.6 ps before
  the mean arrival of every `clk` register at SS against 20 ps. The tree of the grade's final layout clocks
  the strips 8 to 18 ps (mean) before that mean; the layout before the chain-end fix (grade-top-2) had them
  within 1 to 12 ps in the flow's own extraction and met both there. The threshold stage has no swap left on
  that output's data path. Not tried yet: moving the strip registers' clock leaves, or balancing the
  tree's strip branches against the spine's. The sign-off timer (`port-slack`) reads the same output at 27.9 ps.
- The grade's `make handoff-1100mhz` failed in release-1.2 on its view constraints (mended after the run;
  handoff-1100mhz-2 in the working tree), and the top's committed spare table was stale there (written again
  since). Neither has been through a clean-clone run since.
- The grade's hold repair on the routed top (`flow/hold_eco.tcl`) added 207 buffers for 12 scan-shift
  endpoints: laypnr's repair mends every endpoint under its 10 ps margin, not only those that miss.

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

Release 1.1 is commit 0289e40, whose release run is release-1.1b (runs record *Release 1.1*, section *The
second release run*). An earlier commit, c4b97af (release-1.1), built the same files; 0289e40
adds the `eco-cells` check, the better bench test in the patch, the `signoff/pending` row and the ECO's bench
check in CI. Later commits change documents only. Release 1.1 is built from this repository: `make slice-final top-final` builds the 1.1 base from the frozen
sources, and `make eco-final` the release's top from it. The change is `eco/release-1.1.patch` (RTL, reference
model, benches, specification and interface text), which `make eco-tree` applies to a copy in
`build/eco/src`; `make eco-map` maps its logic (`eco/csc_top_logic.txt`) onto the base's spare cells and
writes `eco/csc_top.changes`; `make eco-final` applies those edits to the base's routed top and routes only
the touched nets. `signoff/csc_top_eco.toml` judges the result. `make signoff` builds all three and runs the
sign-off command on the slice, the base top and the ECO, and our own scripts; `make handoff` writes the
slice's views and the ECO'd top's.

| figure | release 1.0 | 1.1 base | release 1.1 |
|---|---|---|---|
| sign-off, release form | PASS, PASS (slice, top) | PASS, PASS | slice PASS; ECO'd top FAIL on `cells_added` (tool, open) |
| top setup / hold, sign-off | +23.9 / +11.1 ps | +33.1 / +14.0 ps | +29.1 / +13.9 ps |
| port paths, sign-off timer | 23.9 / 13.9 ps | 33.1 / 14.0 ps | 33.1 / 13.9 ps |
| port paths, flat timing | 26.0 / 6.9 ps | 34.3 / 13.1 ps | 33.6 / 13.0 ps |
| every path, flat timing | +26.0 / +6.9 ps | +34.3 / +10.0 ps | +18.4 / +10.0 ps |
| slice setup / hold | +44.8 / +9.8 ps | +46.5 / +6.5 ps (hold lower, see *What is open*) | same slice |
| slice power, IR | 39.33 mW, 0.60% | 39.31 mW, 0.37% | same slice |
| top power, IR | 381.1 mW, 1.50% / 1.69% | 379.96 mW, 1.39% / 1.60% | 379.96 mW, 1.39% / 1.60% |
| SLVT share, slice / top | 2.1% / 10.3% | 2.8% / 10.3% | 2.8% / 10.3% |
| spare cells | none | 253 / 990 | 8 used, 2 spare ties |
| `ID` | 0x4353_4301 | 0x4353_4301 | 0x4353_4302 |
| `make signoff` | exit 1 (flat hold 6.9 ps) | one run for both: failed (exit 2), on the ECO's `cells_added` alone | the same run |

Release 1.0's figures are from its release run (release-1.0), the 1.1 base's and release 1.1's from release-1.1b
(release-1.1 gave the same figures, but for the ECO's mutants, 28 of 30).
The runs record *Release 1.1* gives the runs behind each figure.

## Speed grade 1.1 GHz (release 1.2)

Release 1.2 is a faster grade of release 1.1: its function (`ID` 0x4353_4302, `BIST_STATUS[3]`) laid out
anew for a 909 ps core clock, in release 1.1's outline, with spare cells and revision ties as in the 1.1 base
(specification, section *Speed grade 1.1 GHz*). The design is release 1.1's patched copy; the slice starts
from the base's synthesis (the patch leaves its RTL alone) and the top from the patched copy's. Neither was
synthesized again and no RTL changed: the grade closed on layout levers. The slice's repair took more LVT and
SLVT cells, both clock trees are SLVT, and `clk` enters on the east edge at mid-height (y = 401.424 um, M6)
instead of the south edge, which took the mean clock arrival at the top's registers at SS from 521 to 349 ps. A hold repair
stage on the routed top (`flow/hold_eco.tcl`) mends the scan-shift hold paths that global route under-reads.
The sign-off configurations are `signoff/csc_slice_1100mhz.toml` and `signoff/csc_top_1100mhz.toml`, built
in `build/1100mhz` by `make signoff-1100mhz`, with views by `make handoff-1100mhz`. `make signoff` builds
release 1.1 as before.

**Status.** In the release run release-1.2 (runs record *Release 1.2*), a clean clone of commit a510727 beside
the locked limits with an empty HOME, the sign-off command in its release form gave SIGNOFF PASS on both grade
configurations: `csc_slice_1100mhz` with 29 checks and `csc_top_1100mhz` with 30. `make signoff-1100mhz`
still exited 2, on two of our own checks. Flat timing missed two of its margins: the slip feedback output
`cpr_fb_quad[15]` had 22.2 ps of setup against 25 ps, and the FEC registers lay up to 22.6 ps before the mean
clock arrival of every `clk` register at SS, against 20 ps. The committed spare table of the grade's top was
also stale (it came from an earlier layout) and has since been written again from this layout. `make
handoff-1100mhz` exited 2, because the view constraints were copied without the base file that the grade's
constraints read; that is mended, and the views were written and read back again in the working tree
(handoff-1100mhz-2). So the grade is not signed off.

| figure | release 1.1 (release-1.1b) | 1.1 GHz grade (release-1.2) |
|---|---|---|
| sign-off, release form | slice PASS (29), base top PASS (30) | slice PASS (29), top PASS (30) |
| core clock | 1.0 ns | 0.909 ns |
| slice setup / hold | +46.5 / +6.5 ps | +34.8 / +9.4 ps |
| top setup / hold (slices by their views) | +33.1 / +14.0 ps | +27.9 / +15.9 ps |
| CPR and FEC port paths, sign-off timer (`port-slack`) | 33.1 / 14.0 ps | 27.9 / 20.7 ps |
| flat timing, every path | +34.3 / +10.0 ps | +22.2 / +10.0 ps |
| port paths, flat | 34.3 / 13.1 ps | **22.2** / 17.6 ps (margin 25 / 10) |
| strips' port registers off the block's mean arrival, flat, SS | −13.6 to +3.3 ps | **−22.6** to +2.1 ps (margin 20) |
| mean `clk` arrival at SS / FF, top | 521.1 / 330.4 ps | 348.5 / 233.8 ps |
| clock skew, top / port registers off the top's mean | 38.8 / 15.8 ps | 66.6 / 24.4 ps |
| slice insertion at SS, skew | 179.7 ps, 11.9 ps | 154.1 ps, 12.1 ps |
| SRAM pin paths against the clock at SS (func, bist) | 401.4, 323.1 ps | 325.6, 369.7 ps (reserve 50 ps held) |
| SLVT share, slice / top | 2.8% / 10.3% | 6.1% / 9.1% |
| placed cells, slice / top | 19,565 / 74,831 | 19,768 / 75,187 |
| utilization, slice / top (sign-off) | 54.6% / 63.0% | 54.7% / 63.1% |
| outline | 12,272.8 / 171,998 um² | the same |
| static IR drop, slice / top | 0.37% / 1.60% | 0.39% / 1.93% (limits 1% / 2%) |
| power on the workload at TT, top / each slice | 379.96 / 39.31 mW at 1.0 GHz | 420.69 / 43.35 mW at 1.1 GHz |
| latency, throughput, BIST | 263 cycles, 64 symbols a cycle, 5,153 cycles | 263 cycles, 64 symbols a cycle (70.4 GBd), 5,132 cycles in the bench |
| mutants, top | 29 of 30 (survivor 18) | 29 of 30 |
| scan chains, top | 15 of 907 to 908 flops on `clk` | 15 of 907 to 909 |

The runs record *Release 1.2* gives every run behind these figures.

## Building and testing

The test command is `make test` (CI calls it through `.ci/run`). It runs the reference model's tests, the
sign-off command's bench and mutant checks on both levels, its bench check on release 1.1's patched copy
(`make eco-bench`, with the unit bench of the patched BIST controller and its one-cycle-late control), the
lock, design and bench checks and the early sign-off of both 1.1 GHz grade configurations, both syntheses, the slice's flow to detailed
placement with its layout and floorplan checks, equivalence of the placed slice netlist, the early sign-off of
both levels, the four-state reset check and the scan shift through the slice's chains. It took 30 minutes in ci8 (32 in ci7, beside a release run). Other targets: `make vectors` (regenerates tests/cases from the
model), `make synth`, `make slice-place`, `make top-place`, `make slice-final`, `make top-final`, `make handoff`,
and `make signoff`, which rebuilds both levels to GDS and runs the sign-off command on each in its release form
and our own checks (flat timing with the port path margins and arrivals, the SRAM reserve, the top's port path
margins, scan shift and BIST on the routed netlists, the four-state check on the routed slice and on the
assembled top, the placed floorplan check and the SLVT share of each level). A release compares its figures
with `runs/signoff.csv`, so a new layout is first judged by a whole run of each level with `--record`. The
top's sign-off run alone took 54 minutes at `SIGNOFF_JOBS=14` in release-1.1, most of it in three
single-threaded audits of the constraints (one a mode) and in the DRC; the whole `make signoff`, from the RTL, took 2 hours 33 minutes (2 hours 43 minutes in release-1.1b, with a CI run
beside it for 23 minutes). Both levels build
from the floorplan to GDS in about 15 minutes on this 15-core machine at the pinned thread counts, and a build
in a clean clone gives the same files byte for byte (top-route-10 and release-1.0).
Release 1.1 adds `make eco-tree` (the patched copy), `make eco-map` (the change's edits onto the spare cells),
`make eco-final` (the ECO'd top in `build/csc_top_eco`), `make -f flow/Makefile LEVEL=... spare-table` (the spare
tables, `SPARE_CHECK=1` compares them with the committed ones), `make -f flow/Makefile LEVEL=csc_top eco-cells` (the
ECO'd top's cells against the base's) and `eco-slack` (slack through the nets the change routed) and `make gatesim-eco` (the gate-level runs with
the patched bench); `make signoff` runs them all, with the sign-off command on `signoff/csc_top_eco.toml`.
Release 1.2 adds `make grade-tree` (the grade's design descriptions), `make slice-final-1100mhz` and
`make top-final-1100mhz` (the grade's layouts in `build/1100mhz`), `make signoff-1100mhz` (both grade levels to
GDS, the sign-off command on both grade configurations in its release form, and our own checks at 909 ps) and
`make handoff-1100mhz` (its views in `build/1100mhz/handoff`). In release-1.2 `make signoff-1100mhz` took
1 hour 26 minutes at `SIGNOFF_JOBS=12`.
`make -f flow/Makefile LEVEL=csc_top bump-feeds` writes the top's supply feed points into its sign-off
configuration and `doc/csc_top_bumps.csv` from the routed layout.

`build/` is where every result goes; it is not committed.

## Tools

The project needs the installed sign-off command `signoff`, which judges every level
(`signoff/csc_slice.toml`, `signoff/csc_top.toml`, `signoff/csc_top_eco.toml` for the metal change, limits in `signoff/*.limits.toml`). Synthesis, place and
route, simulation and equivalence run on the tools named in `tools/README.rst`, which also gives their versions
and the step each one runs. OpenROAD draws the layout pictures, and Verilator runs the sign-off bench.
