# Top-level bench with configuration writes during the traffic, run by poppy on the RTL in LIVE_RTL

LIVE_RTL ?= rtl
LIVE_CASES ?= live_seed live_window
LIVE_CASE_DIR ?= tests/cases
LIVE_DIR ?= build/live
LIVE_TB = tests/live_config_tb.sv

# design.json names the RTL under rtl/, which is read from LIVE_RTL instead
LIVE_RTL_FILES = $(patsubst rtl/%,$(LIVE_RTL)/%,$(shell python3 -c \
	'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# csc_clock_gate instantiates the kit's clock gate cell, taken from its model
LIVE_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --top csc_live_config_tb --timescale 1ns/1ps \
	-v $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(LIVE_RTL_FILES) sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv \
	$(LIVE_TB)

.PHONY: live-bench

# One run a case. A run passes only when poppy exits 0 and the log ends with the bench's pass line.
live-bench:
	@[ -n "$(LIVE_RTL_FILES)" ] || { echo "FAIL: live-bench, no RTL files read from design.json"; exit 1; }
	mkdir -p $(LIVE_DIR)
	@status=0; \
	for name in $(LIVE_CASES); do \
		log=$(LIVE_DIR)/$$name.log; code=0; start=$$(date +%s%N); \
		$(LIVE_RUN) +test=$$name +cases=$(LIVE_CASE_DIR) > $$log 2>&1 || code=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		took=$$(printf '%d.%03d s' $$((milliseconds / 1000)) $$((milliseconds % 1000))); \
		if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "PASS: live-bench $$name, $$took"; \
		else \
			grep -m 12 -E "^(ERROR|MISMATCH)" $$log || tail -n 12 $$log; \
			echo "FAIL: live-bench $$name, $$took, exit $$code, last line '$$(tail -n 1 $$log)'"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# Wait states of register accesses at the ports, over the phase of hclk against clk. With 1.0 and 2.5 ns
# the hclk edges meet clk at offset and offset + 0.5 ns, so offsets of 0 to 0.45 ns cover every phase at 50 ps.
WAIT_OFFSETS ?= 0.00 0.05 0.10 0.15 0.20 0.25 0.30 0.35 0.40 0.45
WAIT_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --top csc_ahb_wait_tb --timescale 1ns/1ps \
	-v $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(LIVE_RTL_FILES) sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv \
	tests/ahb_wait_tb.sv

.PHONY: ahb-waits
ahb-waits:
	mkdir -p $(LIVE_DIR)
	@for offset in $(WAIT_OFFSETS); do \
		log=$(LIVE_DIR)/ahb_wait_$$offset.log; \
		$(WAIT_RUN) +hclk_offset_ns=$$offset > $$log 2>&1 && grep -q "^PASS: " $$log \
			|| { tail -n 12 $$log; echo "FAIL: ahb-waits at offset $$offset ns"; exit 1; }; \
		grep "^hclk offset" $$log; \
	done
