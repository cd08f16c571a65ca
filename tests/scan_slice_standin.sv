// Scan-only stand-in for csc_slice, for shift runs of the top netlist alone
`timescale 1ns/1ps

module csc_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_sync,
  input  logic [1:0]   in_corr,
  input  logic [255:0] in_sym,
  input  logic [19:0]  in_phase,
  input  logic [9:0]   cfg_pen1,
  input  logic [9:0]   cfg_pen2,
  input  logic [6:0]   cfg_seed_x,
  input  logic [6:0]   cfg_seed_y,
  input  logic [2:0]   cfg_lag_window,
  input  logic [15:0]  cfg_lag_threshold,
  input  logic         cfg_lag_enable,
  input  logic         cfg_pilot_enable,
  output logic         out_valid,
  output logic         out_lag,
  output logic [255:0] out_sym,
  output logic [1:0]   out_slip,
  output logic [1:0]   fb_slip,
  output logic [3:0]   fb_quad,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_polarity,
  input  logic         bist_background,
  output logic         bist_fail_valid,
  output logic [9:0]   bist_fail_mask,
  output logic [7:0]   bist_fail_addr,
  output logic [5:0]   bist_fail_bit,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  import csc_scan_chains_pkg::*;

  assign {out_valid, out_lag, out_sym, out_slip, fb_slip, fb_quad} = '0;
  assign {bist_fail_valid, bist_fail_mask, bist_fail_addr, bist_fail_bit} = '0;

  // Each chain has the length that the list gives for its top chain number and inverts at every stage, as the
  // layout's scan flops do.
  int length [6];
  logic [MAX_LENGTH-1:0] stages [6];

  initial begin
    string path;
    int slice;
    path = $sformatf("%m");
    slice = -1;
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "u_slice")
        slice = path[i + 7] - "0";
    if (slice < 0 || slice > 7)
      $fatal(1, "scan stand-in: no slice number in %s", path);
    foreach (length[k]) begin
      length[k] = chain_length(6 * slice + k);
      if (length[k] < 1 || length[k] > MAX_LENGTH)
        $fatal(1, "scan stand-in: %s has no usable length for chain %0d", path, 6 * slice + k);
    end
  end

  always_ff @(posedge clk)
    if (scan_en)
      foreach (stages[k])
        stages[k] <= ~{stages[k][MAX_LENGTH-2:0], scan_in[k]};

  always_comb
    foreach (scan_out[k])
      scan_out[k] = stages[k][length[k] - 1];

endmodule
