// Scan shift testbenches of the slice and the top
`timescale 1ns/1ps

// Shifts an alternating pattern with a phase flip (the marker) into every chain at once and checks that each
// chain returns it after exactly its length, inverted when the length is odd.
module csc_scan_shifter #(
  parameter int WIDTH = 6,
  parameter string LEVEL = "csc_slice"
) (
  input  logic             clk,
  output logic [WIDTH-1:0] scan_in,
  input  wire  [WIDTH-1:0] scan_out
);

  import csc_scan_chains_pkg::*;

  localparam int MARKER_BASE = 16;
  localparam int MARKER_STEP = 3;
  localparam int TAIL = 16;

  int length [WIDTH];
  int marker [WIDTH];
  logic [WIDTH-1:0] history [];
  int cycles;
  int failures = 0;
  string run;

  // Each chain gets its own marker position and phase, so two chains swapped at equal length still differ.
  function automatic logic pattern(input int chain, input int cycle);
    return 1'((cycle + chain + (cycle >= marker[chain] ? 1 : 0)) % 2);
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("scan_shift: %s", message);
  endtask

  // chain list
  initial begin
    int longest;
    longest = 0;

    // scan_in stays unknown until the pattern starts, so the clock edge before the first drive adds no known bit
    // ahead of the marker.
    scan_in = 'x;
    if (!$value$plusargs("scan_run=%s", run))
      run = LEVEL;
    foreach (length[c]) begin
      length[c] = chain_length(c);
      marker[c] = MARKER_BASE + MARKER_STEP * c;
      if (length[c] < 0)
        $fatal(1, "scan_shift: +scan_chains is missing or does not parse");
      if (length[c] == 0)
        fail($sformatf("chain %0d is not in the chain list", c));
      else if (length[c] > MAX_LENGTH)
        fail($sformatf("chain %0d has %0d flops, more than the %0d allowed", c, length[c], MAX_LENGTH));
      if (length[c] > longest)
        longest = length[c];
    end
    cycles = longest + MARKER_BASE + MARKER_STEP * WIDTH + TAIL;
    history = new[cycles];

    // shift
    // scan_out is sampled mid-cycle before scan_in changes, so a bit driven in cycle t is seen in cycle t+L.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      history[t] = scan_out;
      foreach (scan_in[c])
        scan_in[c] = pattern(c, t);
    end

    // per chain
    foreach (length[c]) begin
      int errors;
      int seen;
      logic seen_inverted;
      bit inverted;
      errors = 0;
      seen = -1;
      if (length[c] < 1 || length[c] > MAX_LENGTH)
        continue;
      inverted = length[c] % 2;
      for (int t = length[c]; t < cycles; t++)
        if (history[t][c] !== (pattern(c, t - length[c]) ^ inverted)) begin
          if (errors == 0)
            $display("scan_shift: chain %0d: scan_out %b in shift cycle %0d, expected %b", c, history[t][c], t,
                     pattern(c, t - length[c]) ^ inverted);
          errors++;
        end

      // The marker is the first pair of equal known bits, which gives the length the chain really has.
      for (int t = 1; t < cycles && seen < 0; t++)
        if (!$isunknown(history[t - 1][c]) && history[t][c] === history[t - 1][c])
          seen = t - marker[c];
      if (seen > 0)
        seen_inverted = history[seen + marker[c]][c] ^ pattern(c, marker[c]);
      if (errors > 0 && seen > 0)
        fail($sformatf("chain %0d: %0d of %0d bits wrong, expected %0d flops%s, the marker shows %0d flops%s",
                       c, errors, cycles - length[c], length[c], inverted ? " inverting" : "", seen,
                       seen_inverted ? " inverting" : ""));
      else if (errors > 0)
        fail($sformatf("chain %0d: %0d of %0d bits wrong, expected %0d flops%s, no marker seen at scan_out",
                       c, errors, cycles - length[c], length[c], inverted ? " inverting" : ""));
      else
        $display("scan_shift: chain %0d, %0d flops, %s", c, length[c], inverted ? "inverting" : "not inverting");
    end

    // verdict
    if (failures == 0) begin
      $display("PASS: scan_shift %s, %0d chains shifted over %0d cycles", run, WIDTH, cycles);
      $finish;
    end else begin
      $display("FAIL: scan_shift %s, %0d failures", run, failures);
      $fatal(1, "scan_shift failed");
    end
  end

endmodule

// slice alone
module csc_slice_scan_tb;

  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  wire [5:0] scan_in;
  wire [5:0] scan_out;

  always #(PERIOD / 2.0) clk = !clk;

  csc_slice u_dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .in_valid          (1'b0),
    .in_sync           (1'b0),
    .in_corr           (2'b00),
    .in_sym            (256'h0),
    .in_phase          (20'h0),
    .cfg_pen1          (10'd100),
    .cfg_pen2          (10'd200),
    .cfg_seed_x        (7'h7F),
    .cfg_seed_y        (7'h55),
    .cfg_lag_window    (3'd4),
    .cfg_lag_threshold (16'd512),
    .cfg_lag_enable    (1'b1),
    .cfg_pilot_enable  (1'b1),
    .out_valid         (),
    .out_lag           (),
    .out_sym           (),
    .out_slip          (),
    .fb_slip           (),
    .fb_quad           (),
    .bist_enable       (1'b0),
    .bist_write        (1'b0),
    .bist_read         (1'b0),
    .bist_addr         (8'h00),
    .bist_polarity     (1'b0),
    .bist_background   (1'b0),
    .bist_fail_valid   (),
    .bist_fail_mask    (),
    .bist_fail_addr    (),
    .bist_fail_bit     (),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_en           (1'b1),
    .test_mode         (1'b1)
  );

  csc_scan_shifter #(.WIDTH(6), .LEVEL("csc_slice")) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// top, with the slices' netlists or their stand-in
module csc_top_scan_tb;

  localparam real PERIOD = 10.0;

  // Both clocks run in phase, because no chain crosses from one to the other.
  logic clk = 1'b0;
  wire hclk = clk;
  wire [63:0] scan_in;
  wire [63:0] scan_out;

  always #(PERIOD / 2.0) clk = !clk;

  csc_top u_dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cpr_valid     (8'h00),
    .cpr_sync      (8'h00),
    .cpr_corr      (16'h0000),
    .cpr_sym       (2048'h0),
    .cpr_phase     (160'h0),
    .cpr_fb_slip   (),
    .cpr_fb_quad   (),
    .fec_valid     (),
    .fec_lag       (),
    .fec_sym       (),
    .fec_slip      (),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1)
  );

  csc_scan_shifter #(.WIDTH(64), .LEVEL("csc_top")) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
