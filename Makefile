# Skalica-CSC: vectors, synthesis, layout and checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := test

SYNTH_DIR := build
include tools/tools.mk

BUILD := $(abspath build)
SLICE := build/csc_slice
TOP := build/csc_top
LAYOUT = $(MAKE) -f flow/Makefile WORK_DIR=$(BUILD)
SIGNOFF_JOBS ?= 4

.PHONY: test ci model-test vectors synth slice-place slice-abstract top-place bench mutants equiv-ci early \
	floorplan-check layout-check unit-bench xcheck-ci scan-ci slice-final top-final signoff handoff clean

# reference model and vectors
model-test:
	python3 -m pytest -q model

vectors:
	python3 tests/gen_cases.py

# synthesis
synth: $(SLICE)/synth.v $(TOP)/synth.v

# layout, from the synthesized netlists
slice-place: $(SLICE)/synth.v
	$(LAYOUT) LEVEL=csc_slice SYNTH_NETLIST_FILES=$(BUILD)/csc_slice/synth.v place

slice-abstract: slice-place
	$(LAYOUT) LEVEL=csc_slice SYNTH_NETLIST_FILES=$(BUILD)/csc_slice/synth.v abstract views

# the slice through clock tree, routing, GDS and its views from the routed database
slice-final: $(SLICE)/synth.v
	$(LAYOUT) LEVEL=csc_slice SYNTH_NETLIST_FILES=$(BUILD)/csc_slice/synth.v place cts grt route final
	$(LAYOUT) LEVEL=csc_slice SYNTH_NETLIST_FILES=$(BUILD)/csc_slice/synth.v VIEW_SOURCE=final abstract views

# the top is placed against the routed slice's abstract and views
top-place: $(TOP)/synth.v slice-final
	$(LAYOUT) LEVEL=csc_top SYNTH_NETLIST_FILES=$(BUILD)/csc_top/synth.v place

layout-check: slice-place
	$(LAYOUT) LEVEL=csc_slice SYNTH_NETLIST_FILES=$(BUILD)/csc_slice/synth.v layout-check

floorplan-check: slice-place
	$(LAYOUT) LEVEL=csc_slice SYNTH_NETLIST_FILES=$(BUILD)/csc_slice/synth.v check

# The bench of this revision: the project's bench with release 1.1's change to it (its part of
# eco/release-1.1.patch) and this revision's ID value
BENCH_TB := build/bench/csc_top_tb.sv
ID_VALUE := 4353_4304
$(BENCH_TB): tb/csc_top_tb.sv eco/release-1.1.patch
	rm -rf $(@D)
	mkdir -p $(@D)/tb
	cp tb/csc_top_tb.sv $(@D)/tb/
	awk '/^diff -ruN a\/tb\/csc_top_tb.sv /{keep = 1; next} /^diff -ruN /{keep = 0} keep' eco/release-1.1.patch \
		| patch -s -p1 --no-backup-if-mismatch -d $(@D)
	sed "s/ID_VALUE = 32'h4353_4302;/ID_VALUE = 32'h$(ID_VALUE);/" $(@D)/tb/csc_top_tb.sv > $@
	grep -q "ID_VALUE = 32'h$(ID_VALUE);" $@

# sign-off command, a folder of its own for each call
bench: $(BENCH_TB)
	signoff run signoff/csc_top.toml --only lock,design,bench --out build/signoff/ci_top_bench -j $(SIGNOFF_JOBS)
	signoff run signoff/csc_slice.toml --only lock,design,bench --out build/signoff/ci_slice_bench -j $(SIGNOFF_JOBS)

# own benches: the BIST controller's log_overflow edge, and the cases with register writes during traffic
unit-bench: overflow-unit overflow-late live-bench

# coverage joins the mutants from the RTL freeze on
mutants: $(BENCH_TB)
	signoff run signoff/csc_top.toml --only mutants,coverage --out build/signoff/ci_top_mutants -j $(SIGNOFF_JOBS)
	signoff run signoff/csc_slice.toml --only coverage --out build/signoff/ci_slice_coverage -j $(SIGNOFF_JOBS)

early: slice-place $(TOP)/synth.v
	signoff run signoff/csc_slice.toml --early $(SLICE)/5_dpl.def --out build/signoff/ci_slice_early -j $(SIGNOFF_JOBS)
	signoff run signoff/csc_top.toml --early $(TOP)/synth.v --out build/signoff/ci_top_early -j $(SIGNOFF_JOBS)

# the placed slice's netlist against the RTL, scan held off
equiv-ci: slice-place
	$(MAKE) equiv-slice NETLIST=$(SLICE)/5_dpl.v EQUIV_SCAN=1 EQUIV_NAME=csc_slice_placed

xcheck-ci: $(SLICE)/synth.v
	$(MAKE) xcheck XCHECK_NETLIST=$(SLICE)/synth.v

# scan shift through the placed slice's chains
# The top is not placed in CI, so its netlist is not asked for.
scan-ci: slice-place
	$(MAKE) scan-slice GATESIM_TOP=$(SLICE)/5_dpl.v GATESIM_NAME=ci_slice

# the test command of the README
test: model-test bench unit-bench mutants synth slice-place layout-check floorplan-check equiv-ci early xcheck-ci scan-ci
	@echo "CI PASS"

ci: test

# the whole sign-off: every level from the RTL to GDS, the sign-off command at each level and our own checks
top-final: $(TOP)/synth.v slice-final
	$(LAYOUT) LEVEL=csc_top SYNTH_NETLIST_FILES=$(BUILD)/csc_top/synth.v place cts grt route final

# Every step runs even where an earlier one fails, and any failure fails the target. The sign-off command runs
# in its release form, which compares its figures with runs/signoff.csv: a layout that moves them is first
# judged by a whole run of each level with --record.
SIGNOFF_FLAGS ?= --release
signoff: slice-final top-final $(BENCH_TB)
	status=0; \
	signoff run signoff/csc_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/csc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(LAYOUT) LEVEL=csc_slice SYNTH_NETLIST_FILES=$(BUILD)/csc_slice/synth.v sram-slack || status=1; \
	$(LAYOUT) LEVEL=csc_top SYNTH_NETLIST_FILES=$(BUILD)/csc_top/synth.v port-slack || status=1; \
	$(LAYOUT) LEVEL=csc_slice SYNTH_NETLIST_FILES=$(BUILD)/csc_slice/synth.v check || status=1; \
	$(LAYOUT) LEVEL=csc_top SYNTH_NETLIST_FILES=$(BUILD)/csc_top/synth.v check || status=1; \
	$(LAYOUT) LEVEL=csc_slice SYNTH_NETLIST_FILES=$(BUILD)/csc_slice/synth.v vt-share || status=1; \
	$(LAYOUT) LEVEL=csc_top SYNTH_NETLIST_FILES=$(BUILD)/csc_top/synth.v vt-share || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) gatesim GATESIM_SLICE=$(SLICE)/final.v GATESIM_TOP=$(TOP)/final.v || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(SLICE)/final.v || status=1; \
	$(MAKE) xcheck-gates XCHECK_NETLIST="$(TOP)/final.v $(SLICE)/final.v" XCHECK_NAME=assembled || status=1; \
	$(LAYOUT) LEVEL=csc_slice SYNTH_NETLIST_FILES=$(BUILD)/csc_slice/synth.v SPARE_CHECK=1 spare-table || status=1; \
	$(LAYOUT) LEVEL=csc_top SYNTH_NETLIST_FILES=$(BUILD)/csc_top/synth.v SPARE_CHECK=1 spare-table || status=1; \
	exit $$status

# views of both levels for integration, in HANDOFF_DIR (default build/handoff), each read back before it is listed
handoff: slice-final top-final
	$(LAYOUT) LEVEL=csc_slice SYNTH_NETLIST_FILES=$(BUILD)/csc_slice/synth.v VIEW_SOURCE=final handoff
	$(LAYOUT) LEVEL=csc_top SYNTH_NETLIST_FILES=$(BUILD)/csc_top/synth.v VIEW_SOURCE=final handoff

clean:
	rm -rf build/csc_slice build/csc_top build/signoff build/bench
