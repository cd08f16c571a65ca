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

  // input register
  logic                r0_live;
  logic                r0_valid;
  logic                r0_sync;
  logic [1:0]          r0_corr;
  logic [255:0]        r0_sym;
  logic [19:0]         r0_phase;

  // configuration
  logic [9:0]          cfg_pen1_q;
  logic [9:0]          cfg_pen2_q;
  logic [6:0]          cfg_seed_x_q;
  logic [6:0]          cfg_seed_y_q;
  logic [2:0]          cfg_lag_window_q;
  logic [15:0]         cfg_lag_threshold_q;
  logic                cfg_lag_enable_q;
  logic                cfg_pilot_enable_q;

  // pilot
  logic                r0_step_valid;
  logic                pilot_hit;
  logic [3:0][9:0]     pilot_cost_x;
  logic [3:0][9:0]     pilot_cost_y;
  logic                lag_flag;

  // trellis
  logic                bm_live;
  logic [3:0][3:0][9:0] bm_x;
  logic [3:0][3:0][9:0] bm_y;
  logic                dec_live;
  logic [3:0][1:0]     dec_x;
  logic [3:0][1:0]     dec_y;
  logic [3:0][11:0]    pm_x;
  logic [3:0][11:0]    pm_y;
  logic [1:0]          quad_x;
  logic [1:0]          quad_y;

  // buffer
  logic [255:0]        buf_sym;
  logic                buf_valid;
  logic                buf_lag;
  logic [1:0]          buf_corr;
  logic [7:0][63:0]    buf_word;

  // BIST
  logic                collar_sel;
  logic                collar_ce;
  logic                collar_we;
  logic                collar_ce_low;
  logic                collar_we_low;
  logic [7:0]          collar_addr;
  logic [31:0]         collar_wdata;
  logic [31:0]         surv_rdata_x;
  logic [31:0]         surv_rdata_y;

  // input register
  // The datapath restarts while r0_live is low, during a core reset and during a BIST session.
  always_ff @(posedge clk) begin
    r0_live <= rst_n && !bist_enable;
    r0_valid <= in_valid;
    r0_sync <= in_sync;
    r0_corr <= in_corr;
    r0_sym <= in_sym;
    r0_phase <= in_phase;
  end

  always_ff @(posedge clk) begin
    cfg_pen1_q <= cfg_pen1;
    cfg_pen2_q <= cfg_pen2;
    cfg_seed_x_q <= cfg_seed_x;
    cfg_seed_y_q <= cfg_seed_y;
    cfg_lag_window_q <= cfg_lag_window;
    cfg_lag_threshold_q <= cfg_lag_threshold;
    cfg_lag_enable_q <= cfg_lag_enable;
    cfg_pilot_enable_q <= cfg_pilot_enable;
  end

  csc_pilot u_pilot (
    .clk               (clk),
    .r0_live           (r0_live),
    .r0_valid          (r0_valid),
    .r0_sync           (r0_sync),
    .r0_sym            (r0_sym),
    .cfg_seed_x        (cfg_seed_x_q),
    .cfg_seed_y        (cfg_seed_y_q),
    .cfg_lag_window    (cfg_lag_window_q),
    .cfg_lag_threshold (cfg_lag_threshold_q),
    .cfg_lag_enable    (cfg_lag_enable_q),
    .cfg_pilot_enable  (cfg_pilot_enable_q),
    .r0_step_valid     (r0_step_valid),
    .pilot_hit         (pilot_hit),
    .pilot_cost_x      (pilot_cost_x),
    .pilot_cost_y      (pilot_cost_y),
    .lag_flag          (lag_flag)
  );

  csc_branch_metric u_metric (
    .clk          (clk),
    .r0_live      (r0_live),
    .r0_valid     (r0_valid),
    .r0_corr      (r0_corr),
    .r0_phase     (r0_phase),
    .cfg_pen1     (cfg_pen1_q),
    .cfg_pen2     (cfg_pen2_q),
    .pilot_hit    (pilot_hit),
    .pilot_cost_x (pilot_cost_x),
    .pilot_cost_y (pilot_cost_y),
    .bm_live      (bm_live),
    .bm_x         (bm_x),
    .bm_y         (bm_y)
  );

  csc_trellis u_trellis (
    .clk      (clk),
    .bm_live  (bm_live),
    .bm_x     (bm_x),
    .bm_y     (bm_y),
    .dec_live (dec_live),
    .dec_x    (dec_x),
    .dec_y    (dec_y),
    .pm_x     (pm_x),
    .pm_y     (pm_y)
  );

  csc_traceback u_traceback (
    .clk          (clk),
    .test_mode    (test_mode),
    .dec_live     (dec_live),
    .dec_x        (dec_x),
    .dec_y        (dec_y),
    .pm_x         (pm_x),
    .pm_y         (pm_y),
    .quad_x       (quad_x),
    .quad_y       (quad_y),
    .bist_sel     (collar_sel),
    .bist_ce      (collar_ce),
    .bist_we      (collar_we),
    .bist_addr    (collar_addr),
    .bist_wdata   (collar_wdata),
    .surv_rdata_x (surv_rdata_x),
    .surv_rdata_y (surv_rdata_y)
  );

  csc_delay_buffer u_buffer (
    .clk           (clk),
    .test_mode     (test_mode),
    .r0_live       (r0_live),
    .r0_sym        (r0_sym),
    .r0_step_valid (r0_step_valid),
    .r0_corr       (r0_corr),
    .lag_flag      (lag_flag),
    .bist_sel      (collar_sel),
    .bist_ce       (collar_ce_low),
    .bist_we       (collar_we_low),
    .bist_addr     (collar_addr[6:0]),
    .bist_wdata    (collar_wdata),
    .read_word     (buf_word),
    .buf_sym       (buf_sym),
    .buf_valid     (buf_valid),
    .buf_lag       (buf_lag),
    .buf_corr      (buf_corr)
  );

  csc_output u_output (
    .clk       (clk),
    .r0_live   (r0_live),
    .buf_sym   (buf_sym),
    .buf_valid (buf_valid),
    .buf_lag   (buf_lag),
    .buf_corr  (buf_corr),
    .quad_x    (quad_x),
    .quad_y    (quad_y),
    .out_valid (out_valid),
    .out_lag   (out_lag),
    .out_sym   (out_sym),
    .out_slip  (out_slip),
    .fb_slip   (fb_slip),
    .fb_quad   (fb_quad)
  );

  csc_slice_bist u_bist (
    .clk             (clk),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_polarity   (bist_polarity),
    .bist_background (bist_background),
    .collar_sel      (collar_sel),
    .collar_ce       (collar_ce),
    .collar_we       (collar_we),
    .collar_ce_low   (collar_ce_low),
    .collar_we_low   (collar_we_low),
    .collar_addr     (collar_addr),
    .collar_wdata    (collar_wdata),
    .buf_word        (buf_word),
    .surv_rdata_x    (surv_rdata_x),
    .surv_rdata_y    (surv_rdata_y),
    .bist_fail_valid (bist_fail_valid),
    .bist_fail_mask  (bist_fail_mask),
    .bist_fail_addr  (bist_fail_addr),
    .bist_fail_bit   (bist_fail_bit)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 6'd0;

endmodule
