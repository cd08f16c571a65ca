# Layout of csc_slice and csc_top

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(ROOT_DIR)/build
WORK_DIR ?= $(BUILD_DIR)
export FLOW_DIR ROOT_DIR BUILD_DIR

# The router and synthesis commands come from the tool include, whose paths
# count from the top of the repository, so every level runs from there.
ifeq ($(CURDIR),$(ROOT_DIR))
-include $(ROOT_DIR)/tools/tools.mk
endif
PNR ?= openroad
VIEWER ?= openroad
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export PYTHON
export NUM_CORES ?= 4

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

include $(FLOW_DIR)/platform.mk

.PHONY: slice-% top-%
slice-%:
	$(MAKE) -C $(ROOT_DIR) -f $(FLOW_DIR)/Makefile LEVEL=csc_slice $*
top-%:
	$(MAKE) -C $(ROOT_DIR) -f $(FLOW_DIR)/Makefile LEVEL=csc_top $*

ifdef LEVEL
include $(FLOW_DIR)/$(LEVEL).mk

OUT := $(WORK_DIR)/$(LEVEL)
export RESULTS_DIR = $(OUT)
LOGS := $(OUT)/logs
RUN = mkdir -p $(LOGS) && $(PNR) -exit -no_init

.PHONY: floorplan pdn scan place cts grt route final picture eco check spare-table vt-share sram-slack port-slack port-slack-session eco-slack eco-slack-session eco-cells eco-cells-damaged layout-check abstract views view-session paths doc-picture routed-picture bump-feeds pin-table clean FORCE
floorplan: $(OUT)/1_floorplan.odb
pdn: $(OUT)/2_pdn.odb
scan: $(OUT)/3_scan.odb
place: $(OUT)/5_dpl.odb $(OUT)/5_dpl.png
picture: $(OUT)/5_dpl.png
abstract: $(OUT)/$(LEVEL).lef
cts: $(OUT)/6_cts.odb
grt: $(OUT)/7_grt.odb
route: $(OUT)/8_drt.odb
eco: $(OUT)/9_eco.odb
final: $(OUT)/final.odb $(OUT)/final.gds

# Changing to another netlist or SDC starts the level again, even where the new file is older.
INPUTS = $(SYNTH_NETLIST_FILES) $(SDC_FILE) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
$(OUT)/inputs.txt: FORCE
	mkdir -p $(@D)
	echo "$(INPUTS)" | cmp -s - $@ || echo "$(INPUTS)" > $@
FORCE:

$(OUT)/1_floorplan.odb: $(OUT)/inputs.txt $(SYNTH_NETLIST_FILES) $(SDC_FILE) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/platform.mk $(FLOW_DIR)/$(LEVEL).mk $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	$(RUN) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(LOGS)/1_floorplan.log

$(OUT)/2_pdn.odb: $(OUT)/1_floorplan.odb $(FLOW_DIR)/pdn.tcl $(PDN_TCL)
	$(RUN) $(FLOW_DIR)/pdn.tcl 2>&1 | tee $(LOGS)/2_pdn.log

$(OUT)/3_scan.odb: $(OUT)/2_pdn.odb $(FLOW_DIR)/scan_swap.tcl
	$(RUN) $(FLOW_DIR)/scan_swap.tcl 2>&1 | tee $(LOGS)/3_scan.log

$(OUT)/4_gpl.odb: $(OUT)/3_scan.odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/scan_stitch.tcl
	$(RUN) $(FLOW_DIR)/global_place.tcl 2>&1 | tee $(LOGS)/4_gpl.log

$(OUT)/5_dpl.odb: $(OUT)/4_gpl.odb $(FLOW_DIR)/spare_hold.tcl $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/port_buffers.tcl
	$(RUN) $(FLOW_DIR)/detail_place.tcl 2>&1 | tee $(LOGS)/5_dpl.log
	test -f $(OUT)/5_dpl.def

# Stages after placement time every mode at SS and FF.
$(OUT)/6_cts.odb: $(OUT)/5_dpl.odb $(FLOW_DIR)/spare_hold.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scenes.tcl $(LAYOUT_HOOKS)
	$(RUN) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log

$(OUT)/7_grt.odb: $(OUT)/6_cts.odb $(FLOW_DIR)/spare_hold.tcl $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/scenes.tcl $(LAYOUT_HOOKS) $(FLOW_DIR)/port_buffers.tcl
	$(RUN) $(FLOW_DIR)/global_route.tcl 2>&1 | tee $(LOGS)/7_grt.log

$(OUT)/8_drt.odb: $(OUT)/7_grt.odb $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/scenes.tcl $(LAYOUT_HOOKS)
	$(RUN) $(FLOW_DIR)/detail_route.tcl 2>&1 | tee $(LOGS)/8_drt.log

# Threshold swaps on the routed database's port paths, for a level that sets FINAL_SOURCE = 9_eco
$(OUT)/9_eco.odb: $(OUT)/8_drt.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/scenes.tcl $(LAYOUT_HOOKS)
	$(RUN) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(LOGS)/9_eco.log

# Hold buffers on the routed database, for a level that sets FINAL_SOURCE = 9_hold
$(OUT)/9_hold.odb: $(OUT)/9_eco.odb $(FLOW_DIR)/hold_eco.tcl $(FLOW_DIR)/spare_hold.tcl $(FLOW_DIR)/scenes.tcl $(LAYOUT_HOOKS)
	$(RUN) $(FLOW_DIR)/hold_eco.tcl 2>&1 | tee $(LOGS)/9_hold.log

export FINAL_SOURCE ?= 8_drt
$(OUT)/final.odb: $(OUT)/$(FINAL_SOURCE).odb $(FLOW_DIR)/spare_hold.tcl $(FLOW_DIR)/final.tcl $(FLOW_DIR)/scenes.tcl $(LAYOUT_HOOKS)
	$(RUN) $(FLOW_DIR)/final.tcl 2>&1 | tee $(LOGS)/final.log
	test -f $(OUT)/final.spef

# A hardened block's own GDS (BLOCK_GDS_FILES) fills its cell.
$(OUT)/final.gds: $(OUT)/final.odb $(FLOW_DIR)/gds.py $(BLOCK_GDS_FILES)
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/gds.py --tech $(KLAYOUT_TECH_FILE) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
		--gds $(GDS_FILES) $(if $(BLOCK_GDS_FILES),--blocks $(BLOCK_GDS_FILES)) --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--top $(DESIGN_NAME) $(OUT)/final.def $@ 2>&1 | tee $(LOGS)/gds.log

# The router draws no pictures, so the placed DEF is drawn by the viewer.
$(OUT)/5_dpl.png: $(OUT)/5_dpl.odb $(FLOW_DIR)/picture.tcl
	PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init $(FLOW_DIR)/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	test -f $@

# Timing views and abstract of the level, one session a corner, so that each view holds only its own corner's
# delays. VIEW_SOURCE=final takes them from the routed database and its extracted wires.
VIEW_SOURCE ?= 5_dpl
export VIEW_SOURCE
VIEW_SCRIPT = $(FLOW_DIR)/$(if $(filter 5_dpl,$(VIEW_SOURCE)),timing_view.tcl,routed_view.tcl)
ABSTRACT_SCRIPT = $(FLOW_DIR)/$(if $(filter 5_dpl,$(VIEW_SOURCE)),abstract.tcl,routed_abstract.tcl)
$(OUT)/$(LEVEL)_slow.lib: $(OUT)/$(VIEW_SOURCE).odb $(VIEW_SCRIPT)
	LIB_CORNER=SS VIEW_CORNER=slow $(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=$(LEVEL) view-session
$(OUT)/$(LEVEL)_fast.lib: $(OUT)/$(VIEW_SOURCE).odb $(VIEW_SCRIPT)
	LIB_CORNER=FF VIEW_CORNER=fast $(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=$(LEVEL) view-session
$(OUT)/$(LEVEL)_typical.lib: $(OUT)/$(VIEW_SOURCE).odb $(VIEW_SCRIPT)
	LIB_CORNER=TT VIEW_CORNER=typical $(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=$(LEVEL) view-session
views: $(OUT)/$(LEVEL)_slow.lib $(OUT)/$(LEVEL)_fast.lib $(OUT)/$(LEVEL)_typical.lib
view-session:
	$(RUN) $(VIEW_SCRIPT) 2>&1 | tee $(LOGS)/view_$(VIEW_CORNER).log
	test -f $(OUT)/$(LEVEL)_$(VIEW_CORNER).lib

$(OUT)/$(LEVEL).lef: $(OUT)/$(VIEW_SOURCE).odb $(ABSTRACT_SCRIPT)
	$(RUN) $(ABSTRACT_SCRIPT) 2>&1 | tee $(LOGS)/abstract.log

# a small picture of each level for the documents: where the cells sit and, at the top, the clock tree
# The viewer reads DEF only (the router's databases are of a later revision), and of the flow's DEFs only the
# routed one holds the top's clock tree. PICTURE_CELL_GRID is the cell map's grid in um.
DOC_PICTURE ?= $(ROOT_DIR)/doc/img/$(LEVEL)_placed.png
DOC_PICTURE_STAGE ?= $(if $(filter csc_top,$(LEVEL)),final,5_dpl)
DOC_PICTURE_CLOCK ?= $(if $(filter csc_top,$(LEVEL)),1,0)
DOC_PICTURE_RESOLUTION ?= $(if $(filter csc_top,$(LEVEL)),0.4,0.25)
DOC_PICTURE_GRID ?= $(if $(filter csc_top,$(LEVEL)),2,1)
doc-picture: $(OUT)/$(DOC_PICTURE_STAGE).odb
	mkdir -p $(dir $(DOC_PICTURE)) $(LOGS)
	PICTURE_FILE=$(DOC_PICTURE) PICTURE_RESOLUTION=$(DOC_PICTURE_RESOLUTION) PICTURE_STAGE=$(DOC_PICTURE_STAGE) \
		PICTURE_CELL_GRID=$(DOC_PICTURE_GRID) PICTURE_CLOCK=$(DOC_PICTURE_CLOCK) QT_QPA_PLATFORM=offscreen \
		$(VIEWER) -exit -no_init $(FLOW_DIR)/picture.tcl 2>&1 | tee $(LOGS)/doc_picture.log
	test -f $(DOC_PICTURE)

# the routed level, with its signal wires; the slice is drawn finer, being a quarter of the top's height
ROUTED_PICTURE_RESOLUTION ?= $(if $(filter csc_slice,$(LEVEL)),0.2,0.5)
routed-picture: $(OUT)/final.odb
	mkdir -p $(ROOT_DIR)/doc/img
	PICTURE_FILE=$(ROOT_DIR)/doc/img/$(LEVEL)_routed.png PICTURE_RESOLUTION=$(ROUTED_PICTURE_RESOLUTION) PICTURE_STAGE=final \
		QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init $(FLOW_DIR)/picture.tcl 2>&1 | tee $(LOGS)/routed_picture.log

# worst paths of a stage, for reading
REPORT_STAGE ?= 5_dpl
REPORT_PATHS ?= 40
export REPORT_STAGE REPORT_PATHS
paths:
	test -f $(OUT)/$(REPORT_STAGE).odb
	$(RUN) $(FLOW_DIR)/report_paths.tcl 2>&1 | tee $(LOGS)/paths_$(REPORT_STAGE).log

# constraints, placement and supply connections of the placed level
layout-check:
	test -f $(OUT)/5_dpl.odb
	$(RUN) $(FLOW_DIR)/layout_check.tcl 2>&1 | tee $(LOGS)/layout_check.log

CHECK_DEF ?= $(OUT)/5_dpl.def
check: $(CHECK_DEF)
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py $(CHECK_DEF)

# worst SRAM pin paths at SS in func and bist, from the sign-off run's netlist and parasitics
SRAM_RESERVE ?= 50
SRAM_SLACK_RUN ?= $(BUILD_DIR)/signoff/$(LEVEL)
sram-slack: export SRAM_RESERVE := $(SRAM_RESERVE)
sram-slack: export SRAM_SLACK_NETLIST := $(SRAM_SLACK_RUN)/layout/final.v
sram-slack: export SRAM_SLACK_SPEF := $(SRAM_SLACK_RUN)/parasitics/SS.spef
sram-slack:
	$(RUN) $(FLOW_DIR)/sram_slack.tcl 2>&1 | tee $(LOGS)/sram_slack.log

# worst CPR and FEC port paths of the routed top in every mode, setup at SS and hold at FF, from the sign-off
# run's netlist and parasitics with the slices' views, one session a corner
PORT_SLACK_RUN ?= $(BUILD_DIR)/signoff/$(LEVEL)
PORT_SLACK_SETUP_MIN ?= 25
PORT_SLACK_HOLD_MIN ?= 10
port-slack:
	LIB_CORNER=SS $(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=$(LEVEL) port-slack-session
	LIB_CORNER=FF $(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=$(LEVEL) port-slack-session
# Sign-off times the ports in OpenROAD, and so does this check. The router's own timer reads the clock tree up to
# 0.2 ps apart, which can make another register the reference of the input delays: on release 1.0 it read the
# worst CPR input 1.2 ps better at SS and 0.7 ps worse at FF than sign-off.
port-slack-session: PNR := openroad
port-slack-session: export PORT_SLACK_NETLIST := $(PORT_SLACK_RUN)/layout/final.v
port-slack-session: export PORT_SLACK_SPEF := $(PORT_SLACK_RUN)/parasitics/$(LIB_CORNER).spef
port-slack-session: export PORT_SLACK_PORTS := cpr_* fec_*
port-slack-session: export PORT_SLACK_SETUP_MIN := $(PORT_SLACK_SETUP_MIN)
port-slack-session: export PORT_SLACK_HOLD_MIN := $(PORT_SLACK_HOLD_MIN)
port-slack-session:
	$(RUN) $(FLOW_DIR)/port_slack.tcl 2>&1 | tee $(LOGS)/port_slack_$(LIB_CORNER).log

# SLVT share of the routed level's kit cells, against the specification's limit of 25% a level
SLVT_SHARE_MAX ?= 25
vt-share: $(OUT)/final.v
	$(PYTHON) $(FLOW_DIR)/vt_share.py $(OUT)/final.v --max-slvt $(SLVT_SHARE_MAX)

# table of the spare cells from the routed DEF, checked against the placed one; SPARE_CHECK=--check fails where the
# committed table differs from the layout
SPARE_TABLE = $(ROOT_DIR)/doc/spares_$(LEVEL).csv
spare-table: $(OUT)/final.def $(OUT)/5_dpl.def
	$(PYTHON) $(FLOW_DIR)/spare_table.py --routed $(OUT)/final.def --placed $(OUT)/5_dpl.def \
		--kinds "$(SPARE_KINDS)" --csv $(if $(SPARE_CHECK),$(OUT)/spares.csv,$(SPARE_TABLE)) 2>&1 | tee $(LOGS)/spare_table.log
	$(if $(SPARE_CHECK),cmp $(OUT)/spares.csv $(SPARE_TABLE))

# supply feed points of the sign-off configuration and the bump table, from the routed top's M9 straps
# FEED_CHECK=--check fails where the committed files differ from the layout.
FEED_DEF ?= $(OUT)/final.def
bump-feeds:
	$(PYTHON) $(FLOW_DIR)/bump_feeds.py $(FEED_DEF) --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) --origin $(BUMP_ORIGIN) \
		--toml $(ROOT_DIR)/signoff/$(LEVEL)$(if $(filter csc_top,$(LEVEL)),_block).toml --table $(ROOT_DIR)/doc/$(LEVEL)_bumps.csv $(FEED_CHECK)

# pin table of the routed level for the integration notes
PIN_TABLE_DEF ?= $(OUT)/final.def
PIN_TABLE ?= $(ROOT_DIR)/doc/pins_$(LEVEL).rst
pin-table:
	$(PYTHON) $(FLOW_DIR)/pin_table.py $(PIN_TABLE_DEF) --output $(PIN_TABLE) \
		--command "make -f flow/Makefile LEVEL=$(LEVEL)$(if $(GRADE), GRADE=$(GRADE) WORK_DIR=build/$(GRADE) PIN_TABLE=$(PIN_TABLE:$(ROOT_DIR)/%=%)) pin-table"

# Metal-only ECO on the routed level: the edits in ECO_CHANGES reconnect pins of cells already placed (spares),
# and only the nets they touch are routed again. The base layout (ECO_BASE) is read and never remade here, so
# its checksum, and a copy of the edits, stand for them as prerequisites. The sessions run on ECO_CORES threads,
# pinned, so that the route repeats exactly.
# the metal change's cells against the base's: none added, removed, moved, resized or swapped
eco-cells:
	$(PYTHON) $(FLOW_DIR)/eco_cells.py $(ECO_BASE)/final.def $(ECO_DIR)/final.def
# the same check on a damaged copy of the ECO'd DEF (one cell renamed, one tie cell resized), which must fail
eco-cells-damaged:
	mkdir -p $(ECO_DIR)/damaged
	sed -e '0,/ spare_g063_tiehi TIEHIx1_ASAP7_75t_R/s// spare_g063_tiehi TIEHIx2_ASAP7_75t_R/' \
		-e '0,/- FILLER_0_1010 /s//- FILLER_0_1010_eco /' $(ECO_DIR)/final.def > $(ECO_DIR)/damaged/final.def
	! $(PYTHON) $(FLOW_DIR)/eco_cells.py $(ECO_BASE)/final.def $(ECO_DIR)/damaged/final.def

# slack through each net that the metal change routed, from the ECO's sign-off run, one session a corner
ECO_SLACK_RUN ?= $(BUILD_DIR)/signoff/$(LEVEL)_eco
eco-slack:
	LIB_CORNER=SS $(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=$(LEVEL) eco-slack-session
	LIB_CORNER=FF $(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=$(LEVEL) eco-slack-session
eco-slack-session: PNR := openroad
eco-slack-session: export ECO_SLACK_NETLIST := $(ECO_SLACK_RUN)/layout/final.v
eco-slack-session: export ECO_SLACK_SPEF := $(ECO_SLACK_RUN)/parasitics/$(LIB_CORNER).spef
eco-slack-session: export ECO_SLACK_NETS := $(WORK_DIR)/$(LEVEL)_eco/touched_nets.txt
eco-slack-session: export ECO_SLACK_OUT := $(WORK_DIR)/$(LEVEL)_eco/eco_slack_$(LIB_CORNER).txt
eco-slack-session:
	$(RUN) $(FLOW_DIR)/eco_slack.tcl 2>&1 | tee $(LOGS)/eco_slack_$(LIB_CORNER).log

ECO_BASE ?= $(OUT)
ECO_DIR ?= $(WORK_DIR)/$(LEVEL)_eco
ECO_CORES = 4
ECO_ROUTE_RULE = eco_held_spacing
ECO_LOGS = $(ECO_DIR)/logs
ECO_RUN = mkdir -p $(ECO_LOGS) && NUM_CORES=$(ECO_CORES) ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_DIR) \
	ECO_CHANGES=$(ECO_DIR)/changes.txt ECO_ROUTE_RULE=$(ECO_ROUTE_RULE) $(PNR) -exit -no_init

.PHONY: eco-connect eco-route eco-final
eco-connect: $(ECO_DIR)/patched.odb
eco-route: $(ECO_DIR)/spliced.def
eco-final: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds

$(ECO_DIR)/changes.txt: FORCE
	@test -f "$(ECO_CHANGES)" || { echo "eco: ECO_CHANGES must name the file of edits"; exit 1; }
	mkdir -p $(@D)
	cmp -s $(ECO_CHANGES) $@ || cp $(ECO_CHANGES) $@

$(ECO_DIR)/base.md5: FORCE
	mkdir -p $(@D)
	md5sum $(ECO_BASE)/final.odb | cmp -s - $@ || md5sum $(ECO_BASE)/final.odb > $@

$(ECO_DIR)/patched.odb: $(ECO_DIR)/base.md5 $(ECO_DIR)/changes.txt $(FLOW_DIR)/eco_connect.tcl
	$(ECO_RUN) $(FLOW_DIR)/eco_connect.tcl 2>&1 | tee $(ECO_LOGS)/eco_connect.log

$(ECO_DIR)/spliced.def: $(ECO_DIR)/patched.odb $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_splice.py $(TECH_LEF) $(SC_LEF) \
		$(ADDITIONAL_LEFS)
	$(ECO_RUN) $(FLOW_DIR)/eco_route.tcl 2>&1 | tee $(ECO_LOGS)/eco_route.log
	$(PYTHON) $(FLOW_DIR)/eco_splice.py --nets $(ECO_DIR)/touched_nets.txt --routed $(ECO_DIR)/scratch.def \
		--drop-rule $(ECO_ROUTE_RULE) $(ECO_DIR)/patched.def $@ 2>&1 | tee $(ECO_LOGS)/eco_splice.log

$(ECO_DIR)/final.odb: $(ECO_DIR)/spliced.def $(FLOW_DIR)/eco_final.tcl $(FLOW_DIR)/load.tcl $(ADDITIONAL_LIBS)
	$(ECO_RUN) $(FLOW_DIR)/eco_final.tcl 2>&1 | tee $(ECO_LOGS)/eco_final.log

# streamed only from a layout that passed the checks
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(FLOW_DIR)/gds.py $(BLOCK_GDS_FILES)
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/gds.py --tech $(KLAYOUT_TECH_FILE) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
		--gds $(GDS_FILES) $(if $(BLOCK_GDS_FILES),--blocks $(BLOCK_GDS_FILES)) --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--top $(DESIGN_NAME) $(ECO_DIR)/final.def $@ 2>&1 | tee $(ECO_LOGS)/gds.log

include $(FLOW_DIR)/handoff.mk

clean:
	rm -rf $(OUT)
endif
