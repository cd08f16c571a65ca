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
	floorplan-check layout-check eco-bench xcheck-ci scan-ci slice-final top-final signoff handoff eco-tree eco-map eco-final clean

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

# sign-off command, a folder of its own for each call
bench:
	signoff run signoff/csc_top.toml --only lock,design,bench --out build/signoff/ci_top_bench -j $(SIGNOFF_JOBS)
	signoff run signoff/csc_slice.toml --only lock,design,bench --out build/signoff/ci_slice_bench -j $(SIGNOFF_JOBS)

# release 1.1's patched copy (make eco-tree) on the same bench check
eco-bench: eco-tree eco-overflow-unit eco-overflow-late
	signoff run signoff/csc_top_eco.toml --only lock,design,bench --out build/signoff/ci_eco_bench -j $(SIGNOFF_JOBS)

# coverage joins the mutants from the RTL freeze on
mutants:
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
test: model-test bench eco-bench mutants synth slice-place layout-check floorplan-check equiv-ci early xcheck-ci scan-ci \
	bench-1100mhz early-1100mhz
	@echo "CI PASS"

ci: test

# the whole sign-off: every level from the RTL to GDS, the sign-off command at each level and our own checks
top-final: $(TOP)/synth.v slice-final
	$(LAYOUT) LEVEL=csc_top SYNTH_NETLIST_FILES=$(BUILD)/csc_top/synth.v place cts grt route final

# Every step runs even where an earlier one fails, and any failure fails the target. The sign-off command runs
# in its release form, which compares its figures with runs/signoff.csv: a layout that moves them is first
# judged by a whole run of each level with --record.
SIGNOFF_FLAGS ?= --release
signoff: slice-final top-final eco-final
	status=0; \
	signoff run signoff/csc_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/csc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/csc_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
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
	$(LAYOUT) LEVEL=csc_top SYNTH_NETLIST_FILES=$(BUILD)/csc_top/synth.v eco-cells || status=1; \
	$(LAYOUT) LEVEL=csc_top SYNTH_NETLIST_FILES=$(BUILD)/csc_top/synth.v PORT_SLACK_RUN=$(BUILD)/signoff/csc_top_eco \
		port-slack || status=1; \
	$(MAKE) flat-timing FLAT_TOP_OUT=build/signoff/csc_top_eco FLAT_NAME=eco || status=1; \
	$(MAKE) gatesim-eco GATESIM_SLICE=$(SLICE)/final.v GATESIM_TOP=build/csc_top_eco/final.v \
		GATESIM_BIST_TB=$(ECO_SRC)/tests/bist_tb.sv GATESIM_NAME=eco || status=1; \
	exit $$status

# views of both levels for integration, in HANDOFF_DIR (default build/handoff), each read back before it is listed
# The top handed off is release 1.1's, the ECO'd top.
handoff: slice-final top-final eco-final
	$(LAYOUT) LEVEL=csc_slice SYNTH_NETLIST_FILES=$(BUILD)/csc_slice/synth.v VIEW_SOURCE=final handoff
	$(LAYOUT) LEVEL=csc_top SYNTH_NETLIST_FILES=$(BUILD)/csc_top/synth.v VIEW_SOURCE=final \
		HANDOFF_SOURCE=$(BUILD)/csc_top_eco ECO_CHANGES=$(abspath $(ECO_CHANGES)) handoff

# Release 1.1: the metal change on the base's routed top
# The frozen sources stay as they are: make copies them into build/eco/src and applies the change's patch there.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/release-1.1.patch
ECO_COPIED := rtl model tb tests sim doc design.json
ECO_INPUTS := $(ECO_PATCH) flow/eco_tree.py design.json $(wildcard rtl/*.sv model/*.py tb/*.sv tests/*.sv tests/*.py sim/*.sv doc/*.rst)

eco-tree: $(ECO_DIR)/design.json
$(ECO_DIR)/design.json: $(ECO_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 flow/eco_tree.py $(ECO_SRC) > $@

# The change's logic mapped onto the base's spare cells: the nearest free spare of each kind, and every existing
# signal that it reads found and proved in the routed netlist. It writes eco/csc_top.changes, which is committed.
eco-map: top-final
	python3 flow/eco_map.py --netlist $(TOP)/final.v --def $(TOP)/final.def --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM \
		--spares doc/spares_csc_top.csv --logic eco/csc_top_logic.txt --out $(ECO_DIR)/map --changes eco/csc_top.changes

# The ECO stage on the base's routed top, from the committed description of the change (eco/csc_top.changes,
# written by flow/eco_map.py), into build/csc_top_eco
ECO_CHANGES := eco/csc_top.changes
eco-final: top-final $(ECO_DIR)/design.json $(ECO_DIR)/synth/synth.v
	$(LAYOUT) LEVEL=csc_top SYNTH_NETLIST_FILES=$(BUILD)/csc_top/synth.v ECO_CHANGES=$(abspath $(ECO_CHANGES)) eco-final

# Speed grade 1.1 GHz (release 1.2): release 1.1's patched copy laid out anew at a core clock of 909 ps, in
# build/1100mhz. The patch leaves the slice's RTL as it is, so the slice starts from the base's synthesis and the
# top from the patched copy's.
GRADE := 1100mhz
GRADE_DIR := build/$(GRADE)
GRADE_LAYOUT = $(MAKE) -f flow/Makefile WORK_DIR=$(abspath $(GRADE_DIR)) GRADE=$(GRADE)
GRADE_SLICE_SYNTH := $(SLICE)/synth.v
GRADE_TOP_SYNTH := $(ECO_DIR)/synth/synth.v
GRADE_SLICE = $(GRADE_LAYOUT) LEVEL=csc_slice SYNTH_NETLIST_FILES=$(abspath $(GRADE_SLICE_SYNTH))
GRADE_TOP = $(GRADE_LAYOUT) LEVEL=csc_top SYNTH_NETLIST_FILES=$(abspath $(GRADE_TOP_SYNTH))

.PHONY: grade-tree bench-1100mhz early-1100mhz slice-place-1100mhz slice-final-1100mhz top-place-1100mhz \
	top-final-1100mhz

# design descriptions of both grade levels, from the patched copy
grade-tree: $(GRADE_DIR)/design.json $(GRADE_DIR)/csc_slice.json
$(GRADE_DIR)/design.json: $(ECO_DIR)/design.json flow/grade_tree.py
	mkdir -p $(@D)
	python3 flow/grade_tree.py $< --copy $(ECO_SRC) --period 0.909 --sdc constraints/csc_top_$(GRADE).sdc > $@
$(GRADE_DIR)/csc_slice.json: designs/csc_slice.json $(ECO_DIR)/design.json flow/grade_tree.py
	mkdir -p $(@D)
	python3 flow/grade_tree.py $< --copy $(ECO_SRC) --period 0.909 --sdc constraints/csc_slice_$(GRADE).sdc \
		--runs $(ECO_DIR)/design.json > $@

bench-1100mhz: grade-tree
	signoff run signoff/csc_top_$(GRADE).toml --only lock,design,bench --out build/signoff/ci_top_$(GRADE)_bench \
		-j $(SIGNOFF_JOBS)
	signoff run signoff/csc_slice_$(GRADE).toml --only lock,design,bench --out build/signoff/ci_slice_$(GRADE)_bench \
		-j $(SIGNOFF_JOBS)

early-1100mhz: grade-tree slice-place-1100mhz $(GRADE_TOP_SYNTH)
	signoff run signoff/csc_slice_$(GRADE).toml --early $(GRADE_DIR)/csc_slice/5_dpl.def \
		--out build/signoff/ci_slice_$(GRADE)_early -j $(SIGNOFF_JOBS)
	signoff run signoff/csc_top_$(GRADE).toml --early $(GRADE_TOP_SYNTH) --out build/signoff/ci_top_$(GRADE)_early \
		-j $(SIGNOFF_JOBS)

slice-place-1100mhz: $(GRADE_SLICE_SYNTH)
	$(GRADE_SLICE) place

slice-final-1100mhz: $(GRADE_SLICE_SYNTH)
	$(GRADE_SLICE) place cts grt route final
	$(GRADE_SLICE) VIEW_SOURCE=final abstract views

top-place-1100mhz: $(GRADE_TOP_SYNTH) slice-final-1100mhz
	$(GRADE_TOP) place

top-final-1100mhz: $(GRADE_TOP_SYNTH) slice-final-1100mhz
	$(GRADE_TOP) place cts grt route final

# The grade's sign-off: both levels to GDS, the sign-off command on both grade configurations, and our own checks
# at the grade's period. Every step runs even where an earlier one fails, and any failure fails the target.
GRADE_SIGNOFF := build/signoff
GRADE_GATESIM = GATESIM_SLICE=$(GRADE_DIR)/csc_slice/final.v GATESIM_TOP=$(GRADE_DIR)/csc_top/final.v \
	GATESIM_SLICE_CHAINS=$(GRADE_DIR)/csc_slice/scan_chains.txt GATESIM_TOP_CHAINS=$(GRADE_DIR)/csc_top/scan_chains.txt
.PHONY: signoff-1100mhz handoff-1100mhz
signoff-1100mhz: slice-final-1100mhz top-final-1100mhz grade-tree
	status=0; \
	signoff run signoff/csc_slice_$(GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/csc_top_$(GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(GRADE_SLICE) SRAM_SLACK_RUN=$(BUILD)/signoff/csc_slice_$(GRADE) sram-slack || status=1; \
	$(GRADE_TOP) PORT_SLACK_RUN=$(BUILD)/signoff/csc_top_$(GRADE) port-slack || status=1; \
	$(GRADE_SLICE) check || status=1; \
	$(GRADE_TOP) check || status=1; \
	$(GRADE_SLICE) vt-share || status=1; \
	$(GRADE_TOP) vt-share || status=1; \
	$(MAKE) flat-timing FLAT_SDC=constraints/csc_top_$(GRADE).sdc FLAT_TOP_OUT=$(GRADE_SIGNOFF)/csc_top_$(GRADE) \
		FLAT_SLICE_OUT=$(GRADE_SIGNOFF)/csc_slice_$(GRADE) FLAT_NAME=$(GRADE) || status=1; \
	$(MAKE) gatesim-eco $(GRADE_GATESIM) GATESIM_BIST_TB=$(ECO_SRC)/tests/bist_tb.sv GATESIM_NAME=$(GRADE) || status=1; \
	$(MAKE) xcheck XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_TB=$(ECO_SRC)/tests/reset_x_tb.sv \
		XCHECK_NETLIST=$(GRADE_DIR)/csc_slice/final.v XCHECK_NAME=$(GRADE) || status=1; \
	$(MAKE) xcheck-gates XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_TB=$(ECO_SRC)/tests/reset_x_tb.sv \
		XCHECK_NETLIST="$(GRADE_DIR)/csc_top/final.v $(GRADE_DIR)/csc_slice/final.v" XCHECK_NAME=$(GRADE)_assembled \
		|| status=1; \
	$(GRADE_SLICE) SPARE_CHECK=1 SPARE_TABLE=$(CURDIR)/doc/spares_csc_slice_$(GRADE).csv spare-table || status=1; \
	$(GRADE_TOP) SPARE_CHECK=1 SPARE_TABLE=$(CURDIR)/doc/spares_csc_top_$(GRADE).csv spare-table || status=1; \
	exit $$status

# views of both grade levels for integration, in build/1100mhz/handoff, each read back before it is listed
handoff-1100mhz: slice-final-1100mhz top-final-1100mhz
	$(GRADE_SLICE) VIEW_SOURCE=final HANDOFF_DIR=$(abspath $(GRADE_DIR))/handoff handoff
	$(GRADE_TOP) VIEW_SOURCE=final HANDOFF_DIR=$(abspath $(GRADE_DIR))/handoff handoff

clean:
	rm -rf build/csc_slice build/csc_top build/signoff build/eco build/csc_top_eco build/1100mhz
