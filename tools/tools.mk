# Tool commands, included by the Makefile

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# The machine is shared, so every tool runs on 4 threads at most.
THREADS ?= 4
SYNTH_DIR ?= build/synth_work
RTL_SOURCES := $(wildcard rtl/*.sv)

# Synthesis: one run a level, slow corner, functional-mode constraints
$(SYNTH_DIR)/%/synth.v: tools/synth.tcl constraints/%.sdc $(RTL_SOURCES)
	mkdir -p $(@D)
	SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $* $(@D) 2> $(@D).log

# Place and route: a stage script in OpenROAD's commands, run as laypnr -exit SCRIPT
# The stages after placement call the hooks of tools/layout_hooks.tcl for laypnr's own settings.
export LAYOUT_HOOKS ?= $(abspath tools/layout_hooks.tcl)
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

build/%.pnr.log: flow/%.tcl
	mkdir -p $(@D)
	$(PNR_RUN) -log $@ $<

# Simulation: SIM_FILES and SIM_TOP name the bench, PLUSARGS the run
SIM_RUN = $(SIM) sim --top $(SIM_TOP) $(SIM_FILES)

build/sim/%.log: $(RTL_SOURCES)
	mkdir -p $(@D)
	$(SIM_RUN) +test=$* > $@

# Equivalence: a job file that names the reference, the netlist and the threads
EQUIV_RUN = $(EQUIV) --config

build/%.equiv.log: build/%.equiv.yaml
	$(EQUIV_RUN) $< > $@

# Equivalence of the slice, the four-state reset check, the gate-level scan and BIST runs and flat timing
# The includer's default goal is kept, because these files define the first plain targets.
default_goal := $(.DEFAULT_GOAL)
include tools/equiv.mk
include tools/xcheck.mk
include tools/gatesim.mk
include tools/flat.mk
include tools/unit.mk
include tools/live.mk
.DEFAULT_GOAL := $(default_goal)
