// Wait states of register accesses at csc_top's AHB-Lite port, with the CPR and FEC sides idle
`timescale 1ns/1ps

module csc_ahb_wait_tb;

  localparam real HCLK_DRIVE = 0.2;
  localparam int ACCESS_LIMIT = 200;
  localparam int ACCESSES = 40;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PENALTY = 12'h010;

  real clk_period = 1.0;
  real hclk_period = 2.5;
  real hclk_offset = 0.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [15:0] cpr_fb_slip;
  logic [31:0] cpr_fb_quad;
  logic [7:0] fec_valid;
  logic [7:0] fec_lag;
  logic [2047:0] fec_sym;
  logic [15:0] fec_slip;
  logic [63:0] scan_out;

  int least = 1000;
  int most = -1;
  int failures = 0;

  csc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cpr_valid     (8'h00),
    .cpr_sync      (8'h00),
    .cpr_corr      (16'h0000),
    .cpr_sym       ('0),
    .cpr_phase     ('0),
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
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_in       (64'h0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // clocks
  initial begin
    void'($value$plusargs("hclk_offset_ns=%f", hclk_offset));
    forever #(clk_period / 2) clk = !clk;
  end

  initial begin
    #(hclk_offset);
    forever #(hclk_period / 2) hclk = !hclk;
  end

  // One single-word access; returns the hclk cycles with ahb_hreadyout low in its data phase.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, output int waits);
    waits = 0;
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > ACCESS_LIMIT) begin
        $display("ERROR: no response within %0d hclk cycles", ACCESS_LIMIT);
        $finish;
      end
    end
    if (ahb_hresp !== 1'b0) begin
      $display("ERROR: access to %h ended with ERROR", address);
      failures++;
    end
    if (!write && ahb_hrdata !== 32'h4353_4304) begin
      $display("ERROR: ID read %h", ahb_hrdata);
      failures++;
    end
  endtask

  initial begin
    int waits;

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    hresetn = 1'b1;
    repeat (40) @(posedge hclk);

    // Reads and writes with 0 to 4 idle hclk cycles between them, so that each meets the core clock at
    // every phase that the two periods give.
    for (int number = 0; number < ACCESSES; number++) begin
      access(number % 2, number % 2 ? ADDR_PENALTY : ADDR_ID, 32'h00C8_0064, waits);
      least = waits < least ? waits : least;
      most = waits > most ? waits : most;
      repeat (number % 5) @(posedge hclk);
    end
    $display("FIGURE wait_states_least %0d", least);
    $display("FIGURE wait_states_most %0d", most);
    $display("hclk offset %0.3f ns, %0d accesses, wait states %0d to %0d", hclk_offset, ACCESSES, least, most);
    if (failures)
      $display("FAIL: %0d errors", failures);
    else
      $display("PASS: wait states measured");
    $finish;
  end

endmodule
