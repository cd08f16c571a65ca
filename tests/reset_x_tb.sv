// Four-state reset check of the cycle-slip corrector
`timescale 1ns/1ps

module csc_reset_x_tb;

  localparam int RESET_CYCLES = 20;
  localparam int TRAFFIC_START = 8;
  localparam int CHECK_CYCLES = 640;
  localparam int SYNC_INTERVAL = 1016;
  localparam int READ_START_HCLK = 40;
  localparam int ACCESS_LIMIT = 200;
  localparam int REPORT_LIMIT = 16;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.37;
  localparam real HCLK_DRIVE = 0.2;
  localparam real RESET_FALL = 0.25;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // ID, PENALTY, SEED, LAG, BIST_STATUS, BIST_LOG[0], SLIPS_X[0], SLIPS_Y[0], LAGS[0]
  localparam logic [11:0] READ_ADDRESSES [9] = '{12'h000, 12'h010, 12'h014, 12'h018, 12'h024, 12'h040, 12'h100,
                                                 12'h104, 12'h108};
  localparam logic [31:0] ID_VALUE = 32'h4353_4304;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [7:0] cpr_valid = '0;
  logic [7:0] cpr_sync = '0;
  logic [15:0] cpr_corr = '0;
  logic [2047:0] cpr_sym = '0;
  logic [159:0] cpr_phase = '0;
  wire [15:0] cpr_fb_slip;
  wire [31:0] cpr_fb_quad;
  wire [7:0] fec_valid;
  wire [7:0] fec_lag;
  wire [2047:0] fec_sym;
  wire [15:0] fec_slip;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic [63:0] scan_in = '0;
  wire [63:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // The bus HREADY follows the slave, but stays known so that no input of the top is ever unknown.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  csc_top u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cpr_valid     (cpr_valid),
    .cpr_sync      (cpr_sync),
    .cpr_corr      (cpr_corr),
    .cpr_sym       (cpr_sym),
    .cpr_phase     (cpr_phase),
    .cpr_fb_slip   (cpr_fb_slip),
    .cpr_fb_quad   (cpr_fb_quad),
    .fec_valid     (fec_valid),
    .fec_lag       (fec_lag),
    .fec_sym       (fec_sym),
    .fec_slip      (fec_slip),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // clocks
  always #0.5 clk = !clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  // results
  int cycle = 0;
  bit checking = 1'b0;
  int failures = 0;
  int checks = 0;
  int valid_cycles = 0;
  int reads_done = 0;
  bit reads_finished = 1'b0;

  task automatic expect_known(input string name, input bit unknown);
    checks++;
    if (unknown) begin
      failures++;
      if (failures <= REPORT_LIMIT)
        $display("reset_x: %s unknown at %0.2f ns (core cycle %0d)", name, $realtime, cycle);
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // both resets for 20 core cycles, then traffic
  // The resets fall just after time 0, before the first clock edge. A reset that is low from the start
  // gives no edge, so the synchronizers would stay x at the first edges and hide flops without a reset.
  initial begin
    #(RESET_FALL);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;
  end

  // CPR traffic from the eighth cycle after reset, QPSK-like symbols from an LFSR
  logic [31:0] lfsr = 32'h1234_5678;
  int valid_count = 0;

  always @(negedge clk) begin
    if (rst_n && cycle >= RESET_CYCLES + TRAFFIC_START) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      for (int lane = 0; lane < 64; lane++)
        for (int part = 0; part < 4; part++)
          cpr_sym[32 * lane + 8 * part +: 8] = lfsr[(lane + 7 * part) % 32] ? 8'sd64 : -8'sd64;
      cpr_valid = '1;
      cpr_sync = valid_count % SYNC_INTERVAL == 0 ? '1 : '0;
      valid_count++;
    end
  end

  // core-domain outputs, mid-cycle
  // While fec_valid is 0 the interface defines fec_sym as 0, so it is checked in every cycle too.
  always @(negedge clk) begin
    if (checking) begin
      expect_known("fec_valid", $isunknown(fec_valid));
      expect_known("fec_lag", $isunknown(fec_lag));
      expect_known("fec_slip", $isunknown(fec_slip));
      expect_known("fec_sym", $isunknown(fec_sym));
      expect_known("cpr_fb_slip", $isunknown(cpr_fb_slip));
      expect_known("cpr_fb_quad", $isunknown(cpr_fb_quad));
      expect_known("scan_out", $isunknown(scan_out));
      if (fec_valid !== '0)
        valid_cycles++;
    end
  end

  // fabric-domain outputs, mid-cycle
  always @(negedge hclk) begin
    if (checking) begin
      expect_known("ahb_hreadyout", $isunknown(ahb_hreadyout));
      expect_known("ahb_hresp", $isunknown(ahb_hresp));
    end
  end

  // register reads
  // HRDATA is defined only in the data phase of an OKAY read, so it is checked there alone.
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waits;
    data = 'x;
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < ACCESS_LIMIT) begin
      @(posedge hclk);
      #(HCLK_DRIVE);
      waits++;
    end
    if (waits >= ACCESS_LIMIT) begin
      failures++;
      $display("reset_x: read of 0x%03h not ended after %0d hclk cycles", address, ACCESS_LIMIT);
    end else if (ahb_hresp === 1'b0) begin
      expect_known($sformatf("ahb_hrdata of 0x%03h", address), $isunknown(ahb_hrdata));
      data = ahb_hrdata;
      reads_done++;
    end else begin
      failures++;
      $display("reset_x: read of 0x%03h ended with ERROR", address);
    end
  endtask

  // The ID value shows that the reads return real data.
  initial begin
    logic [31:0] data;
    wait (checking);
    repeat (READ_START_HCLK) @(posedge hclk);
    foreach (READ_ADDRESSES[i]) begin
      read_register(READ_ADDRESSES[i], data);
      if (READ_ADDRESSES[i] == 12'h000 && data !== ID_VALUE) begin
        failures++;
        $display("reset_x: ID read as 0x%08h, expected 0x%08h", data, ID_VALUE);
      end
    end
    reads_finished = 1'b1;
  end

  // verdict
  initial begin
    wait (checking);
    repeat (CHECK_CYCLES) @(negedge clk);
    wait (reads_finished);
    if (valid_cycles == 0) begin
      failures++;
      $display("reset_x: no valid FEC output in %0d core cycles, so the data path after acquisition went unchecked",
               CHECK_CYCLES);
    end
    if (failures == 0) begin
      $display("PASS: reset_x, %0d checks over %0d core cycles after reset, %0d with valid FEC output, %0d register reads",
               checks, CHECK_CYCLES, valid_cycles, reads_done);
      $finish;
    end else begin
      $display("FAIL: reset_x, %0d of %0d checks failed", failures, checks);
      $fatal(1, "reset_x failed");
    end
  end

endmodule
