# csc_slice: the hardened partition

export DESIGN_NAME = csc_slice
export SYNTH_NETLIST_FILES ?= $(WORK_DIR)/csc_slice/synth.v
# A speed grade (GRADE=1100mhz) reads its own constraints and settings.
export SDC_FILE ?= $(ROOT_DIR)/constraints/csc_slice$(if $(GRADE),_$(GRADE)).sdc
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# floorplan
# The height follows the column of eight 21.6 um buffer SRAMs. The width is held at the outline of the
# RTL freeze, which the cell area at 54% utilization gave, so that the slice keeps its place and pins in
# the top. The floorplan check holds the utilization to 54 +- 2%.
export CORE_UTILIZATION = 54
export CORE_UTILIZATION_TOLERANCE = 2
export CORE_HEIGHT = 180
export CORE_WIDTH = 68.148
# Cell area grows from detailed placement to the routed layout by the tree and repair: 5.7% in release
# 1.1's slice (2,878 to 3,043 um2) and 6.2% in release 1.3's (2,939 to 3,121 um2).
export PLACE_GROWTH = 7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4 M6
export TAP_DISTANCE = 25
export SRAM_LANE_MASTER = fakeram7_128x64
export SRAM_LANE_PATTERN = u_ram_lane([0-9]+)
export SRAM_SURVIVOR_MASTER = fakeram7_256x32
export SRAM_SURVIVOR_PATTERN = u_ram_surv_(x|y)
export SRAM_MASTERS_USED = $(SRAM_LANE_MASTER) $(SRAM_SURVIVOR_MASTER)
export SURVIVOR_GAP = 5.4
# 2.16 um is the least common multiple of the 0.27 um rows and the 0.048 um M4 track pitch
export MACRO_GRID = 2.16
export LANE_GAP = 0.096
export LANE_PORT_PATTERN = (in|out)_sym\[([0-9]+)\]
export LANE_BITS = 32

# keep-outs around the SRAMs: a ring without rows for pin access, then a band
# on the pin side that only repair may fill
export MACRO_HALO = 1.08 0.54
export HOLD_BAND = 4.32

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn_slice.tcl
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 5.4
export PDN_M6_OFFSET = 0.513
export PDN_M6_WIDTH = 0.288
export PDN_PIN_LAYER = M6

# scan
export SCAN_CHAIN_PLAN = clk 6
export SCAN_PORT_FIRST = 0
export SCAN_CHAIN_MAX = 1000
# Every chain ends on a register that the reset sets and that takes no data (the restart flags and the
# output's first-word flag), so that scan_out is known after reset.
export SCAN_CHAIN_ENDS = clk {^(r0_live|u_metric\.(live_[123]|bm_live)|u_trellis\.dec_live|u_output\.seen)\M}

# spare groups: a grid of 17 by 24 um over the logic (four columns across the slice, of which the SRAM column
# holds none), 11 um beside the BIST collar and the configuration registers
export SPARE_PITCH = 17 24
export SPARE_DENSE_PITCH = 11
export SPARE_DENSE_PATTERNS = u_bist cfg_

# placement
export PLACE_DENSITY = 0.62
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export PORT_BUFFER_SKIP = clk scan_en test_mode

# picture, in um a pixel
export PICTURE_RESOLUTION = 0.15

# clock tree and repair
# The tree takes the top's LVT buffers, so that the slice's registers and the top's scale alike between the slow and
# fast corners. With RVT here the slices' registers stood 8 ps ahead of the top's at FF while level at SS, which
# moved the mean clock arrival of the whole block, and so the CPR inputs' reference, by 6 ps against the top's.
export CTS_BUF_LIST = $(foreach size,4f 6f 8 10 12f 16f,BUFx$(size)_ASAP7_75t_L)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# 1.1 GHz speed grade
# The tree's buffers are SLVT at both levels, which shortens the insertion that the derates take their share of.
ifeq ($(GRADE),1100mhz)
GRADE_TREE_VT ?= SL
export CTS_BUF_LIST = $(foreach size,4f 6f 8 10 12f 16f,BUFx$(size)_ASAP7_75t_$(GRADE_TREE_VT))
endif
