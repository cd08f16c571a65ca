# csc_top: spine, strips and eight slices

export DESIGN_NAME = csc_top
export SYNTH_NETLIST_FILES ?= $(WORK_DIR)/csc_top/synth.v
# A speed grade (GRADE=1100mhz) reads its own constraints and settings.
export SDC_FILE ?= $(ROOT_DIR)/constraints/csc_top$(if $(GRADE),_$(GRADE)).sdc

# The slices enter as hardened blocks. Until the routed slice gives its own view,
# the abstract of its placed database stands in.
SLICE_LEF ?= $(WORK_DIR)/csc_slice/csc_slice.lef
export ADDITIONAL_LEFS = $(SLICE_LEF)

# The slice's timing view of the corner in use, written from its placed database
SLICE_VIEW = $(if $(filter FF,$(LIB_CORNER)),fast,$(if $(filter TT,$(LIB_CORNER)),typical,slow))
SLICE_LIB ?= $(WORK_DIR)/csc_slice/csc_slice_$(SLICE_VIEW).lib
export ADDITIONAL_LIBS = $(SLICE_LIB)
export SLICE_MASTER = csc_slice
export SLICE_PATTERN = u_slice([0-9]+)
export SLICE_SCAN_CHAINS = 6

# floorplan
export EDGE_MARGIN = 4
export SPINE_WIDTH = 70
export STRIP_HEIGHT = 32
export CHANNEL_WIDTH = 6
export CHANNEL_MAX = 12
export SPINE_PIN_SPAN = 130
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export TAP_DISTANCE = 25
export MACRO_HALO = 1.08 0.54
export SOUTH_PORT_PATTERN = (clk|rst_n|cpr_.*)
export NORTH_PORT_PATTERN = fec_.*
export EAST_BUS_PORT_PATTERN = (hclk|hresetn|ahb_.*)
export SCAN_PORT_PATTERN = (scan_.*|test_mode)
export EAST_RESERVE = 44
export STAGE_SIDE_LANE = 20
export STAGE_REGION_ROWS = 0 1 2
export ROW_STAGE_PATTERN = g_row\[ROW\]\.u_row\.

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 5.4
export PDN_M6_OFFSET = 0.513
export PDN_M6_WIDTH = 0.288
export PDN_PIN_LAYER = M6
export PDN_M7_PITCH = 5.4
export PDN_M7_SPINE_PITCH = 21.6
export PDN_M8_PITCH = 10.0
# Each 16 um bump pad lands on two M9 straps of its net.
export PDN_M9_WIDTH = 2.0
export PDN_M9_PITCH = 8.0
export PDN_M9_OFFSET = 2.0

# bumps: 16 um pads, 40 um a rail, VSS offset by half a pitch in x and y
BUMP_PITCH = 40
BUMP_PAD = 16
BUMP_ORIGIN = 20 20

# scan: chains 48 to 62 on clk, 63 on hclk
export SCAN_CHAIN_PLAN = clk 15 hclk 1
export SCAN_PORT_FIRST = 48
export SCAN_CHAIN_MAX = 1000
# The hclk chain ends on the slave's state register, which the fabric reset sets, so that its scan_out is
# known after reset. The clk chains end on port and spine registers, which are zero while no word is valid:
# left to the stitching, chains ended on unreset registers of the register bank, and scan_out was unknown
# after reset in the four-state check.
export SCAN_CHAIN_ENDS = hclk {^u_ahb\.state} clk {^(u_south\.capture|g_row.*\.(cpr_stage|result_stage)|u_north\.fec_sym)\M}

# spare groups: a grid of 24 by 36 um over the spine and strips (three columns in the spine), 18 um beside the
# register bank, the AHB slave, the BIST controller and the strips' port registers
export SPARE_PITCH = 24 36
export SPARE_DENSE_PITCH = 18
export SPARE_DENSE_PATTERNS = u_regs u_ahb u_bist u_south u_north

# placement
export PLACE_DENSITY = 0.60

# picture, in um a pixel
export PICTURE_RESOLUTION = 0.25

# views of each corner for the stages after placement
export SLOW_MACRO_LIBS = $(WORK_DIR)/csc_slice/csc_slice_slow.lib
export FAST_MACRO_LIBS = $(WORK_DIR)/csc_slice/csc_slice_fast.lib

# The top runs on 8 threads, pinned, so that its stages repeat exactly.
export NUM_CORES = 8

# clock tree and repair
# The router's crosstalk repair buffered 45,215 nets into or over the slices at global route
# (52,000 buffers in all), which no limit asks for, and pushed the re-route 3,210 tracks over capacity.
export NOISE_CURES = 0
# The spine stages keep their places when the regions go, so that each hop stays within a row pitch.
export HELD_GROUPS = $(foreach row,$(STAGE_REGION_ROWS),row$(row)_stages)
# The CPR inputs are timed from the mean clock arrival, with 5% derates on the tree and no pessimism removed,
# so their window narrows as the tree grows. LVT buffers keep the tree about 80 ps shorter at SS than RVT.
export CTS_BUF_LIST = $(foreach size,4f 6f 8 10 12f 16f,BUFx$(size)_ASAP7_75t_L)
export SETUP_SLACK_MARGIN = 10
# Flat timing on the sign-off extraction reads the CPR inputs' hold about 10 ps lower than these stages do, so
# repair aims at 19 ps, and the ECO below spends what is left over on setup.
export HOLD_SLACK_MARGIN = 19
# The test enable's tree broke the slew limit at sign-off (404 ps against 320) while the flow saw none.
export CASE_FREE_PORTS = scan_en test_mode

# ECO on the routed database
# The CPR inputs' hold buffers are sized on estimated wires, and their window is narrow, so the port paths are
# balanced on the extracted wires by threshold swaps. The targets leave room for the sign-off timer and for
# flat timing. With the slices' tree in RVT, flat timing read hold about 10 ps under this stage, 6 ps of it
# because the block's mean arrival, which counts the slices' registers, lay 6 to 8 ps ahead of the top's own at
# FF. The slices' tree is LVT now, like the top's, which takes most of that away; sign-off read setup 1.5 ps and
# hold 1.2 ps under this stage on the first base layout.
export FINAL_SOURCE = 9_eco
export ECO_PORTS = cpr_* fec_*
export ECO_SETUP_TARGET = 33
# Flat timing counts an output's external delay from the clk register nearest the mean arrival of every clk
# register, the slices' included. On the 1.1 base that reference arrived 66 ps earlier at SS than the top's own
# (40 ps net of pessimism removal), and cpr_fb_quad[24] read 25.0 ps flat against 65.5 ps for the top alone. The
# outputs aim that much higher.
export ECO_OUTPUT_SETUP_TARGET = 75
export ECO_HOLD_TARGET = 16
# A clock leaf swapped for a port path keeps every other endpoint that it reaches at these, or no worse.
export ECO_INNER_SETUP = 10
export ECO_INNER_HOLD = 10

# GDS: each slice's own layout
export BLOCK_GDS_FILES = $(WORK_DIR)/csc_slice/final.gds

# 1.1 GHz speed grade
# The CPR ports lose a tenth of the insertion to the derates, at SS for setup and at FF for hold. From the south
# edge the tree climbed the whole spine; from the mouth of the channel between rows 1 and 2 on the east edge it
# reaches both strips alike, and the top's registers were clocked about 80 ps sooner at SS.
ifeq ($(GRADE),1100mhz)
export SOUTH_PORT_PATTERN = (rst_n|cpr_.*)
export EAST_CLOCK_PORT_PATTERN = clk
export CLOCK_PIN_CHANNEL = 1
# The routed top's last hold misses are mended by buffers on the routed database (flow/hold_eco.tcl).
export FINAL_SOURCE = 9_hold
export HOLD_ECO_MARGIN = 10
HANDOFF_SDC_FILES = $(ROOT_DIR)/constraints/csc_top_1100mhz.sdc $(ROOT_DIR)/constraints/csc_top.sdc
GRADE_TREE_VT ?= SL
export CTS_BUF_LIST = $(foreach size,4f 6f 8 10 12f 16f,BUFx$(size)_ASAP7_75t_$(GRADE_TREE_VT))
endif
