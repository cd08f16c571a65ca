# ASAP7 kit, read in place from the flow installation

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Every Vt is read, so that any mix from synthesis links. RVT gives taps and fill.
VT_LIST ?= R L SL
VT_LIB = $(if $(filter R,$(1)),RVT,$(if $(filter L,$(1)),LVT,SLVT))

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# cell libraries of a corner
CORNER_LIB_FILES = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(call VT_LIB,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call VT_LIB,$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(call VT_LIB,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call VT_LIB,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call VT_LIB,$(vt))_$(1)_nldm_220123.lib)

# The slow corner (SS) unless a stage asks for another, as the timing views do.
LIB_CORNER ?= SS
export LIB_FILES = $(call CORNER_LIB_FILES,$(LIB_CORNER))

# Stages after placement repair setup at SS and hold at FF together.
export SLOW_LIB_FILES = $(call CORNER_LIB_FILES,SS)
export FAST_LIB_FILES = $(call CORNER_LIB_FILES,FF)

# layouts for the GDS merge; the platform ships no fakeram layouts, so those cells stay empty
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fakeram.*

SRAM_MASTERS = fakeram7_128x64 fakeram7_256x32
SRAM_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
SRAM_LIBS = $(foreach m,$(SRAM_MASTERS),$(LIB_DIR)/$(m).lib)

export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L

# routing: clock trunks from M4 up, and a quarter of each layer kept back in global routing
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Fill must match each cell's Vt implant, so every Vt brings its own fillers and decaps.
export FILL_CELLS = $(foreach vt,$(VT_LIST),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
  $(cell)_ASAP7_75t_$(vt)))

# rows, sites and tracks
export ROW_HEIGHT = 0.270
export SITE_WIDTH = 0.054

# scan flops: each plain flop is swapped for the scan flop of the same drive and Vt
export SCAN_SWAP = $(foreach vt,$(VT_LIST),$(foreach drive,1 2 3,\
  DFFHQNx$(drive)_ASAP7_75t_$(vt)=SDFHx$(drive)_ASAP7_75t_$(vt)))
export SCAN_SI_PIN = SI
export SCAN_SE_PIN = SE
export SCAN_OUT_PIN = QN
export SCAN_CLOCK_PIN = CLK
export SCAN_EXCLUDE ?=

# spare cells: kind and master of each cell of a group (spares.tcl); the flop is the scan flop of the swap
export SPARE_KINDS = flop SDFHx1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R \
  inv INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R \
  oai21 OAI21x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
export SPARE_CLOCK = clk
export SPARE_MIN_CELLS = 40
