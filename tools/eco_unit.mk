# Unit bench of release 1.1's BIST controller (log_overflow on its exact edge), run by poppy on the patched copy

ECO_UNIT_TB = eco/log_overflow_tb.sv
ECO_UNIT_RTL = build/eco/src/rtl
ECO_UNIT_WORK = build/eco/unit
ECO_LATE_WORK = build/eco/late
ECO_UNIT_THREADS = 2

# csc_clock_gate instantiates the kit's clock gate cell, taken from its model
ECO_UNIT_RUN = $(SIM) sim --threads $(ECO_UNIT_THREADS) --build-threads $(ECO_UNIT_THREADS) --top csc_log_overflow_tb \
	--timescale 1ns/1ps -v $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ECO_UNIT_TB) $(ECO_UNIT_RTL)/csc_clock_gate.sv

.PHONY: eco-overflow-unit eco-overflow-late

eco-overflow-unit: build/eco/design.json $(ECO_UNIT_TB)
	mkdir -p $(ECO_UNIT_WORK)
	$(ECO_UNIT_RUN) $(ECO_UNIT_RTL)/csc_bist_ctrl.sv > $(ECO_UNIT_WORK)/sim.log 2>&1 \
		|| { tail -n 20 $(ECO_UNIT_WORK)/sim.log; exit 1; }
	@grep "^PASS: " $(ECO_UNIT_WORK)/sim.log \
		|| { tail -n 20 $(ECO_UNIT_WORK)/sim.log; echo "FAIL: eco-overflow-unit, no PASS line"; exit 1; }

# Negative control: a copy whose log_overflow sets one edge late must fail the bench. The run must reach the
# bench's own summary of misses, so a copy that does not compile is not taken for a caught delay.
eco-overflow-late: build/eco/design.json $(ECO_UNIT_TB)
	mkdir -p $(ECO_LATE_WORK)
	sed -e 's/log_overflow <= log_overflow || log_drop;/log_overflow <= log_overflow || log_drop_late;/' \
		-e "s/^  assign log_drop = log_sum > 6'd16;/&\n  logic log_drop_late;\n  always_ff @(posedge clk) log_drop_late <= log_drop;/" \
		$(ECO_UNIT_RTL)/csc_bist_ctrl.sv > $(ECO_LATE_WORK)/csc_bist_ctrl.sv
	@[ "$$(grep -c log_drop_late $(ECO_LATE_WORK)/csc_bist_ctrl.sv)" = 3 ] \
		|| { echo "FAIL: eco-overflow-late, the delay was not applied to the copy"; exit 1; }
	@if $(ECO_UNIT_RUN) $(ECO_LATE_WORK)/csc_bist_ctrl.sv > $(ECO_LATE_WORK)/sim.log 2>&1; then \
		echo "FAIL: eco-overflow-late, the bench passed the late copy"; exit 1; fi
	@grep -q "^FAIL: [0-9]* misses" $(ECO_LATE_WORK)/sim.log \
		|| { tail -n 20 $(ECO_LATE_WORK)/sim.log; echo "FAIL: eco-overflow-late, the bench did not run to its end"; exit 1; }
	@grep "^FAIL: " $(ECO_LATE_WORK)/sim.log
	@echo "PASS: eco-overflow-late, the bench fails the late copy"
