# Flat timing of csc_top with its eight slices, one laypnr session for each mode and corner

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DEFAULT_GOAL := flat-timing

include flow/platform.mk

PNR ?= laypnr
THREADS ?= 4
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

FLAT_PARASITICS ?= signoff
FLAT_REPORT_ONLY ?= 0
FLAT_MODES ?= func bist shift
FLAT_CORNERS ?= slow fast
FLAT_PATHS ?= 10
FLAT_PORT_ARRIVAL_MAX ?= 20
FLAT_PORT_SETUP_MIN ?= 25
FLAT_PORT_HOLD_MIN ?= 10
FLAT_WALL ?= 600
FLAT_SDC ?= constraints/csc_top.sdc
FLAT_TOP_OUT ?= build/signoff/csc_top
FLAT_SLICE_OUT ?= build/signoff/csc_slice
FLAT_NAME ?= $(FLAT_PARASITICS)
FLAT_WORK = build/flat_timing/$(FLAT_NAME)
FLAT_PLACED = build/flat_timing/placed

# corners: kit libraries, and the name of the sign-off run's parasitics
FLAT_KIT_slow = SS
FLAT_KIT_fast = FF
FLAT_SPEF_slow ?= SS
FLAT_SPEF_fast ?= FF

# inputs
# The sign-off runs' extracted layouts are the default. A placement estimate must be asked for.
ifeq ($(FLAT_PARASITICS),signoff)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_OUT)/layout/final.v
flat_top_spef = $(FLAT_TOP_OUT)/parasitics/$(FLAT_SPEF_$(1)).spef
flat_slice_spef = $(FLAT_SLICE_OUT)/parasitics/$(FLAT_SPEF_$(1)).spef
FLAT_CLOCKS = propagated
FLAT_SOURCE = extracted parasitics of the final sign-off runs, propagated clocks
else ifeq ($(FLAT_PARASITICS),estimate)
FLAT_TOP_NETLIST ?= $(FLAT_PLACED)/csc_top/5_dpl.v
FLAT_SLICE_NETLIST ?= $(FLAT_PLACED)/csc_slice/5_dpl.v
flat_top_spef = $(FLAT_PLACED)/csc_top/estimate.spef
flat_slice_spef = $(FLAT_PLACED)/csc_slice/estimate.spef
FLAT_CLOCKS = ideal
FLAT_SOURCE = placement estimates of the placed layouts (FLAT_PARASITICS=estimate), ideal clocks, no extraction
endif

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_SUMMARIES = $(foreach session,$(FLAT_SESSIONS),$(FLAT_WORK)/$(session)/summary.txt)

.PHONY: flat-timing
ifeq ($(filter signoff estimate,$(FLAT_PARASITICS)),)
flat-timing:
	@echo "flat timing: FLAT_PARASITICS is '$(FLAT_PARASITICS)', expected signoff or estimate" >&2; exit 1
else

# summary of all sessions
# A session without a summary line did not finish, which fails also with FLAT_REPORT_ONLY=1.
flat-timing: $(FLAT_SUMMARIES)
	@echo "flat timing: $(FLAT_SOURCE)"
	@status=0; { echo "# flat timing, $(FLAT_SOURCE)"; \
	for session in $(FLAT_SESSIONS); do \
		summary=$(FLAT_WORK)/$$session/summary.txt; \
		line=$$(cat $$summary 2>/dev/null || true); \
		case "$$line" in \
		*" MET") ;; \
		*" VIOLATED") [ "$(FLAT_REPORT_ONLY)" = 1 ] || status=1 ;; \
		*) line="$${session/_/ } did not finish, see $(FLAT_WORK)/$$session/flat.log"; status=2 ;; \
		esac; \
		echo "$$line  $$(cat $(FLAT_WORK)/$$session/seconds.txt 2>/dev/null || echo '?') s"; \
	done; } > $(FLAT_WORK)/summary.txt || status=2; \
	cat $(FLAT_WORK)/summary.txt; \
	if [ $$status = 2 ]; then echo "flat timing: FAIL, a session did not finish"; \
	elif [ $$status = 1 ]; then echo "flat timing: FAIL, negative slack, or a port path margin or port register arrival missed"; \
	elif grep -q " VIOLATED " $(FLAT_WORK)/summary.txt; then echo "flat timing: violations reported only (FLAT_REPORT_ONLY=1)"; \
	else echo "flat timing: PASS"; fi; \
	exit $$status

# one session per mode and corner
# The session's own failure is recorded rather than stopping make, so that every other session still runs.
define flat_session
$(FLAT_WORK)/$(1)_$(2)/summary.txt: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(call flat_top_spef,$(2)) \
		$(call flat_slice_spef,$(2)) $(FLAT_SDC) flow/flat_timing.tcl tools/flat_timing.mk
	rm -rf $$(@D)
	mkdir -p $$(@D)
	@echo "flat timing $(1) $(2): $(FLAT_SOURCE)"
	start=$$$$(date +%s); \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	FLAT_LIB_FILES="$(call CORNER_LIB_FILES,$(FLAT_KIT_$(2)))" FLAT_SRAM_LIBS="$(SRAM_LIBS)" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_SLICE_SPEF=$(call flat_slice_spef,$(2)) \
	FLAT_SDC=$(FLAT_SDC) FLAT_PATHS=$(FLAT_PATHS) FLAT_PORT_ARRIVAL_MAX=$(FLAT_PORT_ARRIVAL_MAX) \
	FLAT_PORT_SETUP_MIN=$(FLAT_PORT_SETUP_MIN) FLAT_PORT_HOLD_MIN=$(FLAT_PORT_HOLD_MIN) FLAT_THREADS=$(THREADS) FLAT_REPORT_DIR=$$(@D) \
	timeout $(FLAT_WALL) $(PNR_RUN) flow/flat_timing.tcl > $$(@D)/flat.log 2>&1 \
		|| { echo "flat timing $(1) $(2): exit $$$$?, see $$(@D)/flat.log"; tail -n 5 $$(@D)/flat.log; \
			rm -f $$@; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $$(@D)/seconds.txt
endef
$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_session,$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))))))

# missing sign-off inputs
ifeq ($(FLAT_PARASITICS),signoff)
FLAT_SIGNOFF_INPUTS = $(sort $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)) $(call flat_slice_spef,$(corner))))
$(FLAT_SIGNOFF_INPUTS):
	@echo "flat timing: $@ is missing; it is written by the final sign-off run of its level" >&2; exit 1
endif

# placed layouts, copied so that a layout run in progress does not change them under the sessions
.SECONDARY: $(FLAT_PLACED)/csc_top/5_dpl.def $(FLAT_PLACED)/csc_slice/5_dpl.def
$(FLAT_PLACED)/%/5_dpl.v $(FLAT_PLACED)/%/5_dpl.def: build/%/5_dpl.v build/%/5_dpl.def
	mkdir -p $(@D)
	cp -p build/$*/5_dpl.v build/$*/5_dpl.def $(@D)/

$(FLAT_PLACED)/csc_top/csc_slice.lef: build/csc_slice/csc_slice.lef
	mkdir -p $(@D)
	cp -p $< $@

# placement estimates, one SPEF file for each level
# ASAP7 has one set of wire RC, so both corners read the same estimate.
$(FLAT_PLACED)/csc_top/estimate.spef: $(FLAT_PLACED)/csc_top/csc_slice.lef
$(FLAT_PLACED)/%/estimate.spef: $(FLAT_PLACED)/%/5_dpl.def flow/flat_timing.tcl
	@echo "flat timing: estimating the parasitics of $* from its placement"
	FLAT_ESTIMATE_DEF=$< FLAT_ESTIMATE_SPEF=$@ FLAT_SET_RC=$(SET_RC_TCL) \
	FLAT_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $(filter %.lef,$^)" \
	FLAT_LIB_FILES="$(call CORNER_LIB_FILES,SS)" FLAT_SRAM_LIBS="$(SRAM_LIBS)" \
	FLAT_THREADS=$(THREADS) FLAT_REPORT_DIR=$(@D) \
	timeout $(FLAT_WALL) $(PNR_RUN) flow/flat_timing.tcl > $(@D)/estimate.log 2>&1 \
		|| { tail -n 5 $(@D)/estimate.log; rm -f $@; exit 1; }
	test -s $@

endif
