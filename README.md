# Skalica-CSC

Skalica-CSC is the cycle-slip detector and corrector of a 400ZR coherent DSP, built in ASAP7 for a 1.0 GHz
core clock. Each of eight carrier-recovery engines feeds one copy of a hardened partition (`csc_slice`), which
finds the engine's quadrant slips with a four-state trellis helped by QPSK pilots, rotates every symbol back
before the FEC decoder, flags and counts each slip and reports it back to the carrier recovery. The top
(`csc_top`) holds the eight slices around a pipelined spine, the AHB-Lite registers and slip counters, and the
memory BIST controller for the 80 SRAMs. The design is described in `doc/specification.rst`, its ports and
registers in `doc/interface.rst`, what a chip team integrates from in `doc/integration.rst`, and the review of
its plan in `doc/design_review.rst`.

<img src="doc/img/csc_slice_routed.png" width="120" alt="routed csc_slice"> <img src="doc/img/csc_top_routed.png" width="120" alt="routed csc_top">
The routed slice (eight delay-buffer SRAMs on the west edge, the two survivor SRAMs at mid-height, every pin on
the spine-facing east edge) and the routed top (eight slices around the spine, the CPR strip at the south
edge and the FEC strip at the north edge), both of release 1.4.

**Status.** Release 1.4 is commit a56ad99: both levels laid out anew from release 1.3's RTL with one more mend
of the slice's datapath (a step forced by `cpr_corr` keeps its pilot cost), and with the revision of `ID`
stepped to 0x04. It keeps the outline and pins of releases 1.1 and 1.3 at both levels. Its release run (release-1.4, runs record *Release 1.4*) rebuilt both
levels from a clean clone; the sign-off command in its release form gave SIGNOFF PASS on the slice (29 checks)
and the top (30 checks), every one of our own scripts passed, and `make signoff` exited 0, so release 1.4 is
signed off. The rebuilt layouts, views and netlists are byte for byte those of the working tree, and `make
handoff` wrote and read back every view of both levels.

Earlier releases: release 1.0 is commit 91f0607, release 1.1 is commit 0289e40 (the 1.1 base with a metal change
on its top; not signed off, see *What is open*), release 1.3 is commit fec900e, and the 1.1 GHz speed grade of
release 1.1 (release 1.2) is deferred with its records at commit 70fa908 (section *Releases*).

## Targets and results

| target | specification | measured (release 1.4) | run |
|---|---|---|---|
| sustained throughput | 64 symbols a cycle | 64.00 | bench `test=workload`, sign-off bench check |
| CPR port to FEC port | at most 272 cycles | 263 on every engine | bench `test=workload` |
| feedback round trip | equal on every engine | 266 on every engine | bench `test=acquire` vectors |
| BIST of all 80 macros | at most 6,000 core cycles | 5,153 | bench `test=bist` |
| BIST fault cases | pass/fail and the fail log over AHB-Lite | stuck, decoder, transition and coupling faults each logged as March C- predicts, and `log_overflow` in the 15+2, 16, 14+2 and 17 cases, at RTL and on the assembled routed netlists | bench `test=bist_*`, `gatesim` |
| `log_overflow` on its edge | set on the edge after the report that the log drops, with the count | every edge checked in the 15+2, 16, 14+2, 12+8 and 17 cases by the controller's unit bench; a copy whose bit sets one cycle late fails it (3 misses) | `make unit-bench` (in CI) |
| acquisition, ties, live seeds and windows | as the specification's *Acquisition*, *Branch metrics*, *Traceback*, *Pilot tracking* and *Lag slips* | `gap_acquire`, `corr_acquire` and `no_pilots` pass in the bench, `live_seed` and `live_window` in the live-write bench; each fails on the RTL before its mend | bench, `make live-bench`, bench-before-1, live-before-1, corr-before-1 |
| revision | steps with every change | 0x4353_4304 | bench, `gatesim` |
| sign-off, csc_slice | SIGNOFF PASS | SIGNOFF PASS in the release form, 29 checks | release-1.4 (recorded by slice-signoff-r14) |
| sign-off, csc_top | SIGNOFF PASS | SIGNOFF PASS in the release form, 30 checks | release-1.4 (recorded by top-signoff-r14) |
| outline, csc_slice | 12,150 to 12,400 um² (goal) | 12,272.8 um² (68.148 x 180.090 um), as releases 1.1 and 1.3 | slice-signoff-r14 |
| outline, csc_top | at most 172,500 um² (goal) | 171,998 um² (214.272 x 802.710 um), as releases 1.1 and 1.3 | top-signoff-r14 |
| core clock, routed slice, every mode | 1.0 GHz at SS, hold at FF | setup +41.8 ps, hold +7.5 ps (extracted) | slice-signoff-r14 |
| core clock, routed top, every mode | 1.0 GHz at SS, hold at FF | setup +26.7 ps, hold +15.4 ps (extracted, slices by their views) | top-signoff-r14 |
| CPR and FEC port paths, top | 25 ps of setup at SS, 10 ps of hold at FF (this block's margin) | setup 26.7 ps, hold 19.5 ps, every mode, in the sign-off command's timer | `port-slack` in release-1.4 |
| flat timing, both levels extracted | setup and hold met in every mode | met: setup +29.8 ps, hold +10.0 ps | flat-r14, release-1.4 |
| CPR and FEC port paths, flat | 25 ps of setup, 10 ps of hold | setup 29.8 ps, hold 19.0 ps | flat-r14, release-1.4 |
| strips' port registers against the mean arrival of every clk register | within 20 ps at SS and FF | SS −10.4 to +7.3 ps, FF −4.9 to +7.8 ps | flat-r14, release-1.4 |
| SRAM setup reserve | 50 ps on every SRAM pin path | worst path into a macro 339.6 ps against the clock at SS, out of one 673.3 ps, the collar select's 353.5 ps, in func and bist alike (289.6, 623.3 and 303.5 ps with the reserve counted out) | `sram-slack` in release-1.4 |
| clock insertion delay and skew | (no limit) | slice 180.1 ps and 15.3 ps at SS; the top's `clk` registers at a mean of 492.7 ps at SS and 317.2 ps at FF, skew 31.6 ps, port registers within 12.6 ps of the mean | slice-signoff-r14, top-signoff-r14 |
| static IR drop in the slice | at most 1% | 0.40% | slice-signoff-r14 |
| static IR drop at the top, bump feed points | at most 2% | 1.54% | top-signoff-r14 |
| power on the workload | (estimate 400 to 450 mW) | 380.88 mW with the eight slices at 39.39 mW each (TT, func) | top-signoff-r14, slice-signoff-r14 |
| slice utilization | 54% ± 2% (plan) | 53.9% placed, 55.5% projected (flow/check_floorplan.py), 55.1% routed (sign-off) | r14-route-1, slice-signoff-r14 |
| spare cells | about 1 to 2% of each level | slice 23 groups, 253 cells (1.26% of 20,047), every register within 21.1 um of a group; top 88 groups, 968 cells (1.32% of 73,466), within 57.9 um (`doc/spares_*.csv`) | `spare-table` in release-1.4 |
| SLVT share | at most 25% a level | slice 2.1% of 20,037 cells, top 6.7% of 73,458 | `vt-share` in release-1.4 |
| scan chains | at most 1,000 flops | slice 6 chains of 713 to 717, top 15 on clk (longest 909) and 1 on hclk (92) | floorplan checks in release-1.4 |
| synthesized cells | slice about 24,000, top about 14,000 (plan) | slice 17,085, top 31,778 | sign-off size check |
| mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 (survivor 23) and 20 of 20; top 29 of 30 (survivor 18) and 20 of 20 | slice-signoff-r14, top-signoff-r14 |
| coverage | 90% of lines and branches | slice 100% and 100%; top 99.4% of lines, 98.8% of branches | slice-signoff-r14, top-signoff-r14 |
| equivalence | proved | routed slice and routed top to the RTL and their syntheses (5 of 45,991 top points on random runs); placed slice to the RTL in CI | slice-signoff-r14, top-signoff-r14, CI |
| DRC, LVS and routing | clean | LVS and routing pass at both levels; DRC passes on the windows drawn, with no marker outside the stock rules: slice 36 of 133, top 357 of 1,782 | slice-signoff-r14, top-signoff-r14 |
| scan shift through every chain | every chain shifts | slice, top and assembled top pass on the routed netlists | `gatesim` in release-1.4 |
| four-state reset check | every output known after reset | RTL, routed slice and assembled routed top pass | `xcheck` in release-1.4 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | written and read back, 16 files a level | `make handoff` in release-1.4 |

Figures named by a sign-off run come from the sign-off command with its own extraction, over every mode at
SS and FF. The SRAM timing comes from the kit's typical-only fakeram views, so every SRAM path figure is an
estimate. The runs are listed in `runs/index.rst` and described in the runs records; *Release 1.4* gives the
runs behind this table.

## RTL freeze

The RTL is frozen at commit 233d0cf ("Register the slip events and slice resets in each spine row"). Every
RTL change after it names its reason (a report, a review finding or a failing test), and coverage runs in CI
from here on. Changes since the freeze:

- `csc_trellis.sv`: the spread assertion waits for the first restart, because the path metrics have no reset
  and the top's gate-level sign-off runs failed it at the first clock edge from a random start (failing test).
- `csc_revision.sv` (new) and `csc_reg_bank.sv`: the revision field of `ID` comes from a tie cell a bit, so
  that a metal change can step it, and spare cells stand in both levels (release 1.1's base).
- `csc_bist_ctrl.sv` and `csc_revision.sv`: release 1.1's metal change (`BIST_STATUS[3]`, `log_overflow`)
  in the RTL, from `eco/release-1.1.patch`, and the revision 0x03 (release 1.3).
- `csc_branch_metric.sv`, `csc_traceback.sv` and `csc_pilot.sv`: four faults of the slice's datapath seen
  at the top's ports (failing tests `gap_acquire`, `no_pilots`, `live_seed`, `live_window`; release 1.3).
- `csc_branch_metric.sv` and `csc_revision.sv`: a step forced by `cpr_corr` keeps the pilot cost of its
  destination state (failing test `corr_acquire`), and the revision 0x04 (release 1.4).

## What is open

- One surviving mutant of each level. Top: 18 (the armed synchronizer's first stage stuck at 1), argued
  undetectable at the specified clocks (runs record *Mutants*). Slice: 23 (`u_traceback.choose` stuck at 1
  in the logic of `start_known`), which no two-state output can show, because every state's origin is the
  same after a restart; our four-state reset check fails on it (mut23, runs record *Release 1.3*), and the
  sign-off command's mutant runs do not include that check. Release 1.4's draws left the same two.
- Release 1.1 (commit 0289e40) is not signed off: its metal change's configuration failed the goal
  `cells_added` (1, at most 0) where no cell was added, a fault of the command that stays in
  `signoff/pending` (tried again as eco-retry-2 and eco-retry-3, same result), with `eco-cells` standing in. Releases 1.3
  and 1.4 have no metal change.
- The top's bist mode is timed with the slice's func-mode views, since a hardened block has one view a
  corner; the collar paths inside the slices are covered by the slice's own func and bist timing and by flat
  timing.
- The DRC judges a draw of windows in each sign-off run: 357 of the top's 1,782 and 36 of the slice's 133.
- The SRAM figures rest on the kit's typical-only fakeram abstracts, and the fakeram cells are empty in the
  GDS.
- The 1.1 GHz grade (release 1.2) is deferred. It was laid out from release 1.1's function, without the
  mends of releases 1.3 and 1.4, and its open items (two flat-timing margins missed in release-1.2) are recorded at
  commit 70fa908.

## Hand-off

`make handoff` builds both levels and writes each level's views into `build/handoff/LEVEL`: the GDS (the
top's with the slices' layout merged), the LEF abstract, Liberty at SS, TT and FF, the routed netlist, the
SPEF of the final extraction, the SDC of every mode and corner written out with its reference pins and case
analysis resolved, and a manifest with sizes and SHA-256. Every view is read back before the manifest is
written. `doc/integration.rst` gives what a chip team integrates from: pin tables, partition budgets, clocks,
SRAM power, supply, test and sizes, and section *Release 1.4* what changed against release 1.3.

## Releases

| figure | release 1.0 | release 1.1 | release 1.3 | release 1.4 |
|---|---|---|---|---|
| commit | 91f0607 | 0289e40 | fec900e | a56ad99 |
| sign-off, release form | PASS, PASS (slice, top) | slice PASS, base top PASS; ECO'd top FAIL on `cells_added` (tool, open) | PASS, PASS (slice, top) | PASS, PASS (slice, top) |
| top setup / hold, sign-off | +23.9 / +11.1 ps | +29.1 / +13.9 ps | +29.1 / +15.2 ps | +26.7 / +15.4 ps |
| port paths, sign-off timer | 23.9 / 13.9 ps | 33.1 / 13.9 ps | 29.1 / 16.8 ps | 26.7 / 19.5 ps |
| every path, flat timing | +26.0 / +6.9 ps | +18.4 / +10.0 ps | +33.1 / +11.3 ps | +29.8 / +10.0 ps |
| slice setup / hold | +44.8 / +9.8 ps | +46.5 / +6.5 ps | +35.1 / +11.3 ps | +41.8 / +7.5 ps |
| top power, IR | 381.1 mW, 1.69% | 379.96 mW, 1.60% | 380.70 mW, 1.51% | 380.88 mW, 1.54% |
| `ID` | 0x4353_4301 | 0x4353_4302 | 0x4353_4303 | 0x4353_4304 |
| `make signoff` | exit 1 (flat hold 6.9 ps) | exit 2 (the ECO's `cells_added`) | exit 0 | exit 0 |

Release 1.0 rebuilds from commit 91f0607 with `make signoff`, and release 1.3 from commit fec900e. Release 1.1 rebuilds from commit 0289e40: `make
slice-final top-final` builds its base, `make eco-final` its top with the metal change (`eco/release-1.1.patch`
applied to a copy, its logic mapped onto the base's spare cells by `flow/eco_map.py` into
`eco/csc_top.changes`, and only the touched nets routed), and `make signoff` judges all three with
`signoff/csc_top_eco.toml`; the runs record *Release 1.1* describes it. Those ECO scripts, the patch and the
ECO's configuration stay in this tree, outside the build and CI. The 1.1 GHz grade's configurations
(`signoff/csc_*_1100mhz.toml`, `constraints/csc_*_1100mhz.sdc`, `flow/grade_tree.py`) run at commit 70fa908
with `make signoff-1100mhz` (runs record *Release 1.2*).

## Building and testing

The test command is `make test` (CI calls it through `.ci/run`). It runs the reference model's tests, the
sign-off command's bench and mutant checks on both levels, the unit bench of the BIST controller with its
late-copy control and the live-write bench (`make unit-bench`), both syntheses, the slice's flow to detailed
placement with its layout and floorplan checks, equivalence of the placed slice netlist, the early sign-off
of both levels, the four-state reset check and the scan shift through the slice's chains. It took 16 minutes in ci11. Other
targets: `make vectors` (regenerates `tests/cases` from the model), `make synth`, `make slice-place`, `make
top-place`, `make slice-final`, `make top-final`, `make handoff`, `make ahb-waits` (the wait states of
register accesses over the clock phase), and `make signoff`, which rebuilds both levels to GDS and runs the
sign-off command on each in its release form and our own checks (flat timing with the port path margins and
arrivals, the SRAM reserve with the collar select, the top's port path margins, scan shift and BIST on the
routed netlists, the four-state check on the routed slice and on the assembled top, the placed floorplan
checks, the SLVT share and the spare tables of each level). A release compares its figures with
`runs/signoff.csv`, so a new layout is first judged by a whole run of each level with `--record`. In release-1.4 the whole `make signoff`, from the RTL, took 67 minutes at `SIGNOFF_JOBS=10` beside a CI run, most of it in the top's sign-off run (about 40 minutes, mostly its constraint audits and DRC); both levels build from the RTL to GDS in about 15 minutes on this 15-core machine at the pinned thread counts.
The bench of this revision is written into `build/bench` by make: the locked bench (`tb/csc_top_tb.sv`)
with its part of `eco/release-1.1.patch` and this revision's `ID`.
`make -f flow/Makefile LEVEL=csc_top bump-feeds` writes the top's supply feed points into its sign-off
configuration and `doc/csc_top_bumps.csv` from the routed layout.

`build/` is where every result goes; it is not committed.

## Tools

The project needs the installed sign-off command `signoff`, which judges every level
(`signoff/csc_slice.toml`, `signoff/csc_top.toml`, limits in `signoff/*.limits.toml`). Synthesis, place and
route, simulation and equivalence run on the tools named in `tools/README.rst`, which also gives their versions
and the step each one runs. OpenROAD draws the layout pictures, and Verilator runs the sign-off bench.
