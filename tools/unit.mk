# Unit bench of the BIST controller (log_overflow on its exact edge), run by poppy

UNIT_TB = tests/log_overflow_tb.sv
UNIT_RTL = rtl
UNIT_WORK = build/unit/overflow
LATE_WORK = build/unit/late
UNIT_THREADS = 2

# csc_clock_gate instantiates the kit's clock gate cell, taken from its model
UNIT_RUN = $(SIM) sim --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) --top csc_log_overflow_tb \
	--timescale 1ns/1ps -v $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(UNIT_TB) $(UNIT_RTL)/csc_clock_gate.sv

.PHONY: overflow-unit overflow-late

overflow-unit: $(UNIT_TB) $(UNIT_RTL)/csc_bist_ctrl.sv
	mkdir -p $(UNIT_WORK)
	$(UNIT_RUN) $(UNIT_RTL)/csc_bist_ctrl.sv > $(UNIT_WORK)/sim.log 2>&1 \
		|| { tail -n 20 $(UNIT_WORK)/sim.log; exit 1; }
	@grep "^PASS: " $(UNIT_WORK)/sim.log \
		|| { tail -n 20 $(UNIT_WORK)/sim.log; echo "FAIL: overflow-unit, no PASS line"; exit 1; }

# Negative control: a copy whose log_overflow sets one edge late must fail the bench. The run must reach the
# bench's own summary of misses, so a copy that does not compile is not taken for a caught delay.
overflow-late: $(UNIT_TB) $(UNIT_RTL)/csc_bist_ctrl.sv
	mkdir -p $(LATE_WORK)
	sed -e 's/log_overflow <= log_overflow || log_drop;/log_overflow <= log_overflow || log_drop_late;/' \
		-e "s/^  assign log_drop = log_sum > 6'd16;/&\n  logic log_drop_late;\n  always_ff @(posedge clk) log_drop_late <= log_drop;/" \
		$(UNIT_RTL)/csc_bist_ctrl.sv > $(LATE_WORK)/csc_bist_ctrl.sv
	@[ "$$(grep -c log_drop_late $(LATE_WORK)/csc_bist_ctrl.sv)" = 3 ] \
		|| { echo "FAIL: overflow-late, the delay was not applied to the copy"; exit 1; }
	@if $(UNIT_RUN) $(LATE_WORK)/csc_bist_ctrl.sv > $(LATE_WORK)/sim.log 2>&1; then \
		echo "FAIL: overflow-late, the bench passed the late copy"; exit 1; fi
	@grep -q "^FAIL: [0-9]* misses" $(LATE_WORK)/sim.log \
		|| { tail -n 20 $(LATE_WORK)/sim.log; echo "FAIL: overflow-late, the bench did not run to its end"; exit 1; }
	@grep "^FAIL: " $(LATE_WORK)/sim.log
	@echo "PASS: overflow-late, the bench fails the late copy"
