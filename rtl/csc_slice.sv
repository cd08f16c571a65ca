// Cycle-slip corrector partition: one CPR engine's sub-stream
module csc_slice #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // from the CPR, through the spine
  input  logic                 in_valid,
  input  logic                 in_sync,
  input  logic [1:0]           in_corr,
  input  logic [32*LANES-1:0]  in_sym,
  input  logic [19:0]          in_phase,

  // configuration, quasi-static
  input  logic [9:0]           cfg_pen1,
  input  logic [9:0]           cfg_pen2,
  input  logic [6:0]           cfg_seed_x,
  input  logic [6:0]           cfg_seed_y,
  input  logic [2:0]           cfg_lag_window,
  input  logic [15:0]          cfg_lag_threshold,
  input  logic                 cfg_lag_enable,
  input  logic                 cfg_pilot_enable,

  // to the FEC, through the spine
  output logic                 out_valid,
  output logic                 out_lag,
  output logic [32*LANES-1:0]  out_sym,
  output logic [1:0]           out_slip,

  // slip feedback to the CPR
  output logic [1:0]           fb_slip,
  output logic [3:0]           fb_quad,

  // memory BIST command
  input  logic                 bist_enable,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_polarity,
  input  logic                 bist_background,

  // memory BIST report
  output logic                 bist_fail_valid,
  output logic [LANES+1:0]     bist_fail_mask,
  output logic [7:0]           bist_fail_addr,
  output logic [5:0]           bist_fail_bit,

  // scan
  input  logic [5:0]           scan_in,
  output logic [5:0]           scan_out,
  input  logic                 scan_en,
  input  logic                 test_mode
);

endmodule
