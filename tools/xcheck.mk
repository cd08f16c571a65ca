# Four-state reset check of the top, run by poppy on the RTL and on the slice netlist inside the RTL top

PLATFORM ?= $(FLOW_HOME)/platforms/asap7
STDCELL = $(PLATFORM)/verilog/stdcell
XCHECK_RTL ?= rtl
XCHECK_NETLIST ?= build/csc_slice/synth.v
XCHECK_TB ?= tests/reset_x_tb.sv
XCHECK_NAME ?= csc_top
XCHECK_WORK = build/xcheck_work/$(XCHECK_NAME)

XCHECK_CLOCK_GATE = $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
	SEQ_RVT_TT_220101,$(STDCELL)/asap7sc7p5t_$(group).v)

# Modules that the bench and the netlist do not define are taken from the RTL and sim/ by file name.
XCHECK_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --top csc_reset_x_tb --timescale 1ns/1ps \
	-y $(XCHECK_RTL) -y sim +libext+.sv

.PHONY: xcheck xcheck-rtl xcheck-gates
xcheck: xcheck-rtl xcheck-gates

xcheck-rtl:
	mkdir -p $(XCHECK_WORK)
	$(XCHECK_RUN) -v $(XCHECK_CLOCK_GATE) $(XCHECK_TB) > $(XCHECK_WORK)/rtl.log 2>&1 \
		|| { tail -n 20 $(XCHECK_WORK)/rtl.log; exit 1; }
	grep "^PASS: " $(XCHECK_WORK)/rtl.log

xcheck-gates: $(XCHECK_NETLIST)
	mkdir -p $(XCHECK_WORK)
	python3 tools/gatesim_cells.py $(addprefix --model ,$(XCHECK_MODELS)) --physical $(STDCELL)/empty.v \
		-o $(XCHECK_WORK)/cells_vt.v $(XCHECK_NETLIST)
	$(XCHECK_RUN) -nospecify $(addprefix -v ,$(XCHECK_MODELS) $(STDCELL)/empty.v $(XCHECK_WORK)/cells_vt.v) $(XCHECK_NETLIST) \
		$(XCHECK_TB) > $(XCHECK_WORK)/gates.log 2>&1 || { tail -n 20 $(XCHECK_WORK)/gates.log; exit 1; }
	grep "^PASS: " $(XCHECK_WORK)/gates.log
