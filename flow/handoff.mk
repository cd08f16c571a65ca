# Hand-off views of a level, from its routed database

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
# The routed database handed off: the level's own, or another that HANDOFF_SOURCE names (the ECO'd top)
HANDOFF_FROM = $(or $(HANDOFF_SOURCE),$(OUT))
ifneq ($(HANDOFF_SOURCE),)
export RESULTS_DIR = $(HANDOFF_SOURCE)
endif
HANDOFF_OUT = $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_WORK = $(HANDOFF_DIR)/work/$(LEVEL)
HANDOFF_LOGS ?= $(HANDOFF_WORK)/logs
export HANDOFF_DIR HANDOFF_OUT HANDOFF_WORK
export HANDOFF_VIEWS ?= $(HANDOFF_OUT)
export HANDOFF_MODES = func bist shift
HANDOFF_CORNERS = slow typical fast
handoff_lib_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# Each session runs on HANDOFF_THREADS threads, at the top too, whose layout stages take 8, because the machine
# is shared.
HANDOFF_THREADS ?= 4
HANDOFF_RUN = NUM_CORES=$(HANDOFF_THREADS) $(PNR) -exit -no_init
HANDOFF_LOG_CHECK ?= $(ROOT_DIR)/tools/handoff_log.py
HANDOFF_CHECK = $(PYTHON) $(HANDOFF_LOG_CHECK)

# A hardened block hands off the views that its parent was built and timed with, which the flow writes from
# the routed database with VIEW_SOURCE=final. The other levels get theirs written here.
HANDOFF_BLOCK_LEVELS ?= csc_slice
ifneq ($(filter handoff handoff-views handoff-readback handoff-damaged,$(MAKECMDGOALS)),)
ifneq ($(VIEW_SOURCE),final)
$(error The hand-off takes the views of the routed database: give VIEW_SOURCE=final)
endif
endif

# Blocks of the level are read back from their own hand-off, kit macros from the kit.
export HANDOFF_MACRO_LEFS = $(patsubst $(WORK_DIR)/%,$(HANDOFF_DIR)/%,$(ADDITIONAL_LEFS))
export HANDOFF_MACRO_LIBS = $(patsubst $(WORK_DIR)/%,$(HANDOFF_DIR)/%,$(ADDITIONAL_LIBS))

HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(LEVEL)_$(mode)_$(corner).sdc))
HANDOFF_FILES = $(HANDOFF_OUT)/$(LEVEL).gds $(HANDOFF_OUT)/$(LEVEL).lef $(HANDOFF_OUT)/$(LEVEL).v \
  $(HANDOFF_OUT)/$(LEVEL).spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(LEVEL)_$(corner).lib) $(HANDOFF_SDCS)
HANDOFF_READBACKS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/readback_$(corner).ok)

.PHONY: handoff handoff-views handoff-readback handoff-view-session handoff-sdc-session handoff-readback-session \
  handoff-damaged
handoff: $(HANDOFF_OUT)/manifest.tsv
handoff-views: $(HANDOFF_FILES)
handoff-readback: $(HANDOFF_READBACKS)

# GDS, once its placements match the routed DEF and its blocks are merged
$(HANDOFF_OUT)/$(LEVEL).gds: $(HANDOFF_FROM)/final.gds $(HANDOFF_FROM)/final.def $(FLOW_DIR)/handoff_gds.py $(BLOCK_GDS_FILES)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/handoff_gds.py --top $(DESIGN_NAME) --def $(HANDOFF_FROM)/final.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
		$(if $(BLOCK_GDS_FILES),--blocks $(BLOCK_GDS_FILES)) --allow-empty '$(GDS_ALLOW_EMPTY)' $(HANDOFF_FROM)/final.gds \
		2>&1 | tee $(HANDOFF_LOGS)/gds.log
	cp $(HANDOFF_FROM)/final.gds $@

# routed netlist and the final stage's extraction
$(HANDOFF_OUT)/$(LEVEL).v: $(HANDOFF_FROM)/final.odb
	mkdir -p $(@D)
	cp $(HANDOFF_FROM)/final.v $@
$(HANDOFF_OUT)/$(LEVEL).spef: $(HANDOFF_FROM)/final.odb
	mkdir -p $(@D)
	cp $(HANDOFF_FROM)/final.spef $@

ifneq ($(filter $(LEVEL),$(HANDOFF_BLOCK_LEVELS)),)
$(HANDOFF_OUT)/$(LEVEL).lef: $(HANDOFF_FROM)/$(LEVEL).lef
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_OUT)/$(LEVEL)_%.lib: $(HANDOFF_FROM)/$(LEVEL)_%.lib
	mkdir -p $(@D)
	cp $< $@
else
$(HANDOFF_OUT)/$(LEVEL).lef: $(HANDOFF_FROM)/final.odb $(FLOW_DIR)/handoff_abstract.tcl $(HANDOFF_LOG_CHECK)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	status=0; $(HANDOFF_RUN) $(FLOW_DIR)/handoff_abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 || status=$$?; \
		$(HANDOFF_CHECK) --status $$status --require "handoff: wrote $@" $(HANDOFF_LOGS)/abstract.log

# The timing views are written without the ports' driving cells, which the parent supplies itself. A grade's
# constraints read the base file beside them, so both are copied in turn (HANDOFF_SDC_FILES) and the line that
# reads the base is left out.
HANDOFF_SDC_FILES ?= $(SDC_FILE)
$(HANDOFF_WORK)/$(LEVEL)_view.sdc: $(HANDOFF_SDC_FILES)
	mkdir -p $(@D)
	cat $^ | grep -v -e '^[[:space:]]*set_driving_cell' -e '^source \[file join' > $@
	! grep -q set_driving_cell $@

$(HANDOFF_OUT)/$(LEVEL)_%.lib: $(HANDOFF_FROM)/final.odb $(HANDOFF_WORK)/$(LEVEL)_view.sdc $(FLOW_DIR)/handoff_view.tcl \
		$(HANDOFF_LOG_CHECK) $(ADDITIONAL_LIBS)
	mkdir -p $(@D)
	LIB_CORNER=$(call handoff_lib_corner,$*) HANDOFF_CORNER=$* $(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=$(LEVEL) handoff-view-session
endif

handoff-view-session:
	mkdir -p $(HANDOFF_LOGS)
	status=0; HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/$(LEVEL)_view.sdc $(HANDOFF_RUN) $(FLOW_DIR)/handoff_view.tcl \
		> $(HANDOFF_LOGS)/view_$(HANDOFF_CORNER).log 2>&1 || status=$$?; \
		$(HANDOFF_CHECK) --status $$status --require "handoff: wrote $(HANDOFF_OUT)/$(LEVEL)_$(HANDOFF_CORNER).lib" \
		--accept-warnings-after "handoff: writing the timing model" $(HANDOFF_LOGS)/view_$(HANDOFF_CORNER).log

# constraints of each mode and corner as sign-off reads them, with every value resolved, and the timing they give
$(HANDOFF_OUT)/$(LEVEL)_%.sdc: $(HANDOFF_FROM)/final.odb $(SDC_FILE) $(FLOW_DIR)/handoff_sdc.tcl $(FLOW_DIR)/handoff_timing.tcl \
		$(HANDOFF_LOG_CHECK) $(ADDITIONAL_LIBS)
	mkdir -p $(@D)
	LIB_CORNER=$(call handoff_lib_corner,$(lastword $(subst _, ,$*))) HANDOFF_MODE=$(firstword $(subst _, ,$*)) \
		HANDOFF_CORNER=$(lastword $(subst _, ,$*)) $(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=$(LEVEL) handoff-sdc-session

handoff-sdc-session:
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	status=0; $(HANDOFF_RUN) $(FLOW_DIR)/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(HANDOFF_MODE)_$(HANDOFF_CORNER).log 2>&1 \
		|| status=$$?; $(HANDOFF_CHECK) --status $$status \
		--require "handoff: wrote $(HANDOFF_OUT)/$(LEVEL)_$(HANDOFF_MODE)_$(HANDOFF_CORNER).sdc" \
		$(HANDOFF_LOGS)/sdc_$(HANDOFF_MODE)_$(HANDOFF_CORNER).log

# read-back of every view, one session a corner
$(HANDOFF_WORK)/readback_%.ok: $(HANDOFF_FILES) $(HANDOFF_MACRO_LEFS) $(HANDOFF_MACRO_LIBS) $(FLOW_DIR)/handoff_readback.tcl \
		$(FLOW_DIR)/handoff_timing.tcl $(HANDOFF_LOG_CHECK)
	LIB_CORNER=$(call handoff_lib_corner,$*) HANDOFF_CORNER=$* $(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=$(LEVEL) handoff-readback-session
	touch $@

handoff-readback-session:
	mkdir -p $(HANDOFF_LOGS)
	status=0; $(HANDOFF_RUN) $(FLOW_DIR)/handoff_readback.tcl > $(HANDOFF_LOGS)/readback_$(HANDOFF_CORNER).log 2>&1 \
		|| status=$$?; $(HANDOFF_CHECK) --status $$status --require "handoff: read-back of $(LEVEL) at $(HANDOFF_CORNER) passed" \
		$(HANDOFF_LOGS)/readback_$(HANDOFF_CORNER).log

$(HANDOFF_OUT)/manifest.tsv: $(HANDOFF_FILES) $(HANDOFF_READBACKS) $(FLOW_DIR)/handoff_manifest.py
	$(PYTHON) $(FLOW_DIR)/handoff_manifest.py --rules $(notdir $(RCX_RULES)) $(HANDOFF_OUT)

# A damaged copy of the views must fail the read-back at the slow corner. One port is renamed in the func
# constraints and one pin is taken out of the Liberty view, and both must be reported.
HANDOFF_DAMAGED = $(HANDOFF_DIR)/damaged/$(LEVEL)
HANDOFF_DAMAGE_PORT ?= scan_en
HANDOFF_DAMAGE_PIN ?= test_mode
handoff-damaged: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_DAMAGED)
	mkdir -p $(HANDOFF_DAMAGED)
	cp $(HANDOFF_OUT)/$(LEVEL).lef $(HANDOFF_OUT)/$(LEVEL).v $(HANDOFF_OUT)/$(LEVEL).spef $(HANDOFF_OUT)/*_slow.* \
		$(HANDOFF_DAMAGED)/
	$(PYTHON) $(FLOW_DIR)/handoff_damage.py --sdc $(HANDOFF_DAMAGED)/$(LEVEL)_func_slow.sdc --port $(HANDOFF_DAMAGE_PORT) \
		--lib $(HANDOFF_DAMAGED)/$(LEVEL)_slow.lib --pin $(HANDOFF_DAMAGE_PIN)
	! LIB_CORNER=SS HANDOFF_CORNER=slow $(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=$(LEVEL) HANDOFF_VIEWS=$(HANDOFF_DAMAGED) \
		HANDOFF_LOGS=$(HANDOFF_DAMAGED)/logs handoff-readback-session 2>&1 | tee $(HANDOFF_DAMAGED)/readback.txt
	grep -q "$(HANDOFF_DAMAGE_PORT)_renamed" $(HANDOFF_DAMAGED)/readback.txt
	grep -q "FAIL.*$(HANDOFF_DAMAGE_PIN)" $(HANDOFF_DAMAGED)/readback.txt
	@echo "handoff: the damaged views of $(LEVEL) failed the read-back as they must"
