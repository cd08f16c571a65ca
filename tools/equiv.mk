# Equivalence of the slice netlist with its RTL, run by eqcheck

PLATFORM ?= $(FLOW_HOME)/platforms/asap7
NETLIST ?= build/csc_slice/synth.v
EQUIV_NAME ?= csc_slice
EQUIV_VT ?= L R SL
EQUIV_WALL ?= 1800
EQUIV_HINTS ?=

# EQUIV_SCAN=1 for a layout netlist with the scan flops swapped in and stitched. scan_en is then held at 0,
# and scan_out is taken off the reference and off the copy of the netlist that is proved.
EQUIV_SCAN ?= 0

# The checker refuses paths through a symbolic link and inputs in its own folder, so the job runs in the real
# build folder with its inputs in in/ below it.
EQUIV_WORK = $(realpath build)/equiv_work/$(EQUIV_NAME)

# A second synthesis run that also writes its inner stages, to be given as EQUIV_HINTS. Its netlist is the same.
build/equiv_work/stages/%/ladder.txt: tools/synth.tcl constraints/%.sdc $(RTL_SOURCES)
	mkdir -p build/equiv_work/synth
	SYNTH_THREADS=$(THREADS) SYNTH_STAGES=$(@D) $(SYNTH) tools/synth.tcl $* build/equiv_work/synth/$* \
		2> build/equiv_work/synth/$*.log

EQUIV_LIBS = $(foreach vt,$(EQUIV_VT), \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(PLATFORM)/lib/NLDM/fakeram7_128x64.lib \
	$(PLATFORM)/lib/NLDM/fakeram7_256x32.lib

EQUIV_SCAN_PORTS = $(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out)
EQUIV_SCAN_HOLD = $(if $(filter 1,$(EQUIV_SCAN)),--constant scan_en=0)

.PHONY: equiv-slice
equiv-slice: $(NETLIST)
	@test -n "$(realpath build)" || { echo "equiv-slice: no build folder"; exit 1; }
	rm -rf $(EQUIV_WORK)
	mkdir -p $(EQUIV_WORK)/in

# reference
	$(SYNTH) ref --threads $(THREADS) --top csc_slice $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_SCAN_PORTS) \
		--findings $(EQUIV_WORK)/in/ref.findings -o $(EQUIV_WORK)/in/ref.v \
		-y rtl +libext+.sv rtl/csc_slice.sv > $(EQUIV_WORK)/ref.log 2>&1 || { cat $(EQUIV_WORK)/ref.log; exit 1; }

# job and netlist copy
	python3 tools/equiv_job.py job --top csc_slice --netlist $(NETLIST) --work $(EQUIV_WORK) \
		$(addprefix --lib ,$(EQUIV_LIBS)) --clock clk $(EQUIV_SCAN_HOLD) $(EQUIV_SCAN_PORTS) \
		$(if $(EQUIV_HINTS),--hints $(EQUIV_HINTS)) --threads $(THREADS) --wall $(EQUIV_WALL)

# proof
	cd $(EQUIV_WORK) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -n 8 run.log; exit 1; }
	python3 tools/equiv_job.py verdict $(EQUIV_WORK)/report.json
