# Gate-level scan shift and BIST runs of the placed netlists, run by poppy with the kit's cell models

PLATFORM ?= $(FLOW_HOME)/platforms/asap7
STDCELL = $(PLATFORM)/verilog/stdcell
GATESIM_SLICE ?= build/csc_slice/5_dpl.v
GATESIM_TOP ?= build/csc_top/5_dpl.v
GATESIM_SLICE_CHAINS ?= build/csc_slice/scan_chains.txt
GATESIM_TOP_CHAINS ?= build/csc_top/scan_chains.txt
GATESIM_FAULT ?= 6:3:41:0
# the faults that the fault cases of tests/bist_tb.sv are derived for
GATESIM_DECODER = a:2:5:67:33,n:5:9:180:0
GATESIM_TRANSITION = t:3:8:200:13:1,t:4:2:90:41:0
GATESIM_COUPLING_LOW = c:0:3:10:2:1:30:2:1,c:0:3:30:2:0:20:2:0,c:1:8:64:20:0:224:20:0
GATESIM_COUPLING = $(GATESIM_COUPLING_LOW),c:6:7:17:3:1:49:3:0,c:6:7:49:3:1:33:3:0,c:7:9:240:6:0:144:7:0
# the log_overflow cases
GATESIM_PAIR_OVERFLOW = n:1:8:100:0,t:4:9:150:3:1,t:5:9:150:3:1
GATESIM_FULL = n:2:4:40:1,n:3:9:200:1
GATESIM_COUPLING_PAIR = $(GATESIM_COUPLING),c:4:8:64:4:0:224:4:1,c:5:8:64:4:0:224:4:1
GATESIM_DECODER_OVERFLOW = $(GATESIM_DECODER),c:0:8:64:4:0:224:4:1
GATESIM_BIST_TB ?= tests/bist_tb.sv
GATESIM_NAME ?= placed
GATESIM_WALL ?= 600
GATESIM_WORK = build/gatesim_work/$(GATESIM_NAME)

GATESIM_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
	SEQ_RVT_TT_220101,$(STDCELL)/asap7sc7p5t_$(group).v)
GATESIM_CELLS = $(GATESIM_WORK)/cells_vt.v
GATESIM_SRAMS = sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv

# Zero-delay runs: the cell models are read without their specify blocks. A run past GATESIM_WALL seconds is
# stopped and fails.
GATESIM_RUN = timeout $(GATESIM_WALL) $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) \
	--timescale 1ns/1ps -nospecify $(addprefix -v ,$(GATESIM_MODELS) $(STDCELL)/empty.v $(GATESIM_CELLS))

SCAN_SOURCES = tests/scan_chains_pkg.sv tests/scan_shift_tb.sv
SCAN_SLICE_LIST = $(shell python3 tests/scan_chain_list.py --slice $(GATESIM_SLICE_CHAINS) || echo none)
SCAN_TOP_LIST = $(shell python3 tests/scan_chain_list.py --slice $(GATESIM_SLICE_CHAINS) --slices 8 \
	--top $(GATESIM_TOP_CHAINS) || echo none)

# Runs one simulation into $(GATESIM_WORK)/$(1).log and passes only on exit 0 with the PASS line.
define gatesim_check
	$(GATESIM_RUN) $(2) > $(GATESIM_WORK)/$(1).log 2>&1 || { tail -n 20 $(GATESIM_WORK)/$(1).log; exit 1; }
	@grep "^PASS: " $(GATESIM_WORK)/$(1).log \
		|| { tail -n 20 $(GATESIM_WORK)/$(1).log; echo "FAIL: $(1), no PASS line"; exit 1; }
endef

.PHONY: gatesim scan-shift scan-slice scan-top scan-assembled bist-gates bist-gates-pass bist-gates-fault \
	bist-gates-decoder bist-gates-transition bist-gates-coupling bist-gates-overflow
gatesim: scan-shift bist-gates
scan-shift: scan-slice scan-top scan-assembled
bist-gates: bist-gates-pass bist-gates-fault bist-gates-decoder bist-gates-transition bist-gates-coupling \
	bist-gates-overflow

$(GATESIM_CELLS): $(GATESIM_SLICE) $(GATESIM_TOP) tools/gatesim_cells.py
	mkdir -p $(@D)
	python3 tools/gatesim_cells.py $(addprefix --model ,$(GATESIM_MODELS)) --physical $(STDCELL)/empty.v -o $@ \
		$(GATESIM_SLICE) $(GATESIM_TOP)

# scan shift, both clocks at 10 ns
scan-slice: $(GATESIM_CELLS) $(GATESIM_SLICE_CHAINS)
	$(call gatesim_check,scan_slice,--top csc_slice_scan_tb +scan_chains=$(SCAN_SLICE_LIST) \
		$(SCAN_SOURCES) $(GATESIM_SLICE) $(GATESIM_SRAMS))

scan-top: $(GATESIM_CELLS) $(GATESIM_SLICE_CHAINS) $(GATESIM_TOP_CHAINS)
	$(call gatesim_check,scan_top,--top csc_top_scan_tb +scan_run=csc_top_standin \
		+scan_chains=$(SCAN_TOP_LIST) $(SCAN_SOURCES) tests/scan_slice_standin.sv $(GATESIM_TOP))

scan-assembled: $(GATESIM_CELLS) $(GATESIM_SLICE_CHAINS) $(GATESIM_TOP_CHAINS)
	$(call gatesim_check,scan_assembled,--top csc_top_scan_tb +scan_run=csc_top_assembled \
		+scan_chains=$(SCAN_TOP_LIST) $(SCAN_SOURCES) $(GATESIM_TOP) $(GATESIM_SLICE) $(GATESIM_SRAMS))

# BIST at speed, clean and with one stuck read bit
bist-gates-pass: $(GATESIM_CELLS)
	$(call gatesim_check,bist_pass,--top csc_bist_tb $(GATESIM_BIST_TB) $(GATESIM_TOP) $(GATESIM_SLICE) \
		$(GATESIM_SRAMS))

bist-gates-fault: $(GATESIM_CELLS)
	$(call gatesim_check,bist_fault,--top csc_bist_tb +sram_fault=$(GATESIM_FAULT) $(GATESIM_BIST_TB) \
		$(GATESIM_TOP) $(GATESIM_SLICE) $(GATESIM_SRAMS))

# the fault cases of the decoder, transition and coupling faults, with their expected logs
bist-gates-decoder: $(GATESIM_CELLS)
	$(call gatesim_check,bist_decoder,--top csc_bist_tb +test=bist_decoder +sram_fault=$(GATESIM_DECODER) \
		$(GATESIM_BIST_TB) $(GATESIM_TOP) $(GATESIM_SLICE) $(GATESIM_SRAMS))

bist-gates-transition: $(GATESIM_CELLS)
	$(call gatesim_check,bist_transition,--top csc_bist_tb +test=bist_transition \
		+sram_fault=$(GATESIM_TRANSITION) $(GATESIM_BIST_TB) $(GATESIM_TOP) $(GATESIM_SLICE) $(GATESIM_SRAMS))

bist-gates-coupling: $(GATESIM_CELLS)
	$(call gatesim_check,bist_coupling,--top csc_bist_tb +test=bist_coupling +sram_fault=$(GATESIM_COUPLING) \
		$(GATESIM_BIST_TB) $(GATESIM_TOP) $(GATESIM_SLICE) $(GATESIM_SRAMS))

# log_overflow cases: 15+2 (set), exactly 16 (clear), 14+2 (clear), 17 (set)
bist-gates-overflow: $(GATESIM_CELLS)
	$(call gatesim_check,bist_pair_overflow,--top csc_bist_tb +test=bist_pair_overflow \
		+sram_fault=$(GATESIM_PAIR_OVERFLOW) $(GATESIM_BIST_TB) $(GATESIM_TOP) $(GATESIM_SLICE) $(GATESIM_SRAMS))
	$(call gatesim_check,bist_full,--top csc_bist_tb +test=bist_full +sram_fault=$(GATESIM_FULL) \
		$(GATESIM_BIST_TB) $(GATESIM_TOP) $(GATESIM_SLICE) $(GATESIM_SRAMS))
	$(call gatesim_check,bist_coupling_pair,--top csc_bist_tb +test=bist_coupling_pair \
		+sram_fault=$(GATESIM_COUPLING_PAIR) $(GATESIM_BIST_TB) $(GATESIM_TOP) $(GATESIM_SLICE) $(GATESIM_SRAMS))
	$(call gatesim_check,bist_decoder_overflow,--top csc_bist_tb +test=bist_decoder_overflow \
		+sram_fault=$(GATESIM_DECODER_OVERFLOW) $(GATESIM_BIST_TB) $(GATESIM_TOP) $(GATESIM_SLICE) $(GATESIM_SRAMS))
