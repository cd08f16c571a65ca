// Cycle-slip corrector: eight slices around the spine
module csc_top (
  input  logic            clk,
  input  logic            rst_n,

  // CPR interface, south edge
  input  logic [7:0]      cpr_valid,
  input  logic [7:0]      cpr_sync,
  input  logic [15:0]     cpr_corr,
  input  logic [2047:0]   cpr_sym,
  input  logic [159:0]    cpr_phase,
  output logic [15:0]     cpr_fb_slip,
  output logic [31:0]     cpr_fb_quad,

  // FEC interface, north edge
  output logic [7:0]      fec_valid,
  output logic [7:0]      fec_lag,
  output logic [2047:0]   fec_sym,
  output logic [15:0]     fec_slip,

  // AHB-Lite slave on the fabric clock, east edge
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            ahb_hsel,
  input  logic [11:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic [31:0]     ahb_hrdata,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,

  // scan, east edge
  input  logic [63:0]     scan_in,
  output logic [63:0]     scan_out,
  input  logic            scan_en,
  input  logic            test_mode
);

  logic                  register_rst_n;
  logic                  bist_rst_n;
  logic                  row_rst_n;
  logic [3:0]            slice_rst_n;
  logic [7:0][1:0]       event_slip;
  logic [7:0]            event_lag;

  // spine buses, one bundle an engine
  logic [4:0][7:0][279:0] cpr_chain;
  logic [4:0][7:0][259:0] result_chain;
  logic [4:0][7:0][5:0]   feedback_chain;
  logic [7:0][279:0]     slice_in;
  logic [7:0][259:0]     slice_out;
  logic [7:0][5:0]       slice_feedback;

  // slice ports
  logic [7:0]            in_valid;
  logic [7:0]            in_sync;
  logic [7:0][1:0]       in_corr;
  logic [7:0][255:0]     in_sym;
  logic [7:0][19:0]      in_phase;
  logic [7:0]            out_valid;
  logic [7:0]            out_lag;
  logic [7:0][255:0]     out_sym;
  logic [7:0][1:0]       out_slip;
  logic [7:0][1:0]       fb_slip;
  logic [7:0][3:0]       fb_quad;

  // configuration
  logic [9:0]            cfg_pen1;
  logic [9:0]            cfg_pen2;
  logic [6:0]            cfg_seed_x;
  logic [6:0]            cfg_seed_y;
  logic [2:0]            cfg_lag_window;
  logic [15:0]           cfg_lag_threshold;
  logic                  cfg_lag_enable;
  logic                  cfg_pilot_enable;
  logic [4:0][54:0]      config_chain;

  // BIST
  logic                  bist_start;
  logic [4:0]            bist_read_index;
  logic [31:0]           bist_read_word;
  logic [7:0]            bist_enable;
  logic [7:0]            bist_write;
  logic [7:0]            bist_read;
  logic [7:0][7:0]       bist_addr;
  logic [7:0]            bist_polarity;
  logic [7:0]            bist_background;
  logic [7:0]            bist_fail_valid;
  logic [7:0][9:0]       bist_fail_mask;
  logic [7:0][7:0]       bist_fail_addr;
  logic [7:0][5:0]       bist_fail_bit;

  // AHB handshake
  logic                  request;
  logic [9:0]            hold_address;
  logic                  hold_write;
  logic [31:0]           hold_wdata;
  logic                  acknowledge;
  logic                  armed;
  logic [31:0]           read_data;

  // resets
  csc_reset_tree u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .register_rst_n (register_rst_n),
    .bist_rst_n     (bist_rst_n),
    .row_rst_n      (row_rst_n)
  );

  // port registers
  csc_south_port u_south (
    .clk         (clk),
    .cpr_valid   (cpr_valid),
    .cpr_sync    (cpr_sync),
    .cpr_corr    (cpr_corr),
    .cpr_sym     (cpr_sym),
    .cpr_phase   (cpr_phase),
    .cpr_fb_slip (cpr_fb_slip),
    .cpr_fb_quad (cpr_fb_quad),
    .capture     (cpr_chain[0]),
    .feedback    (feedback_chain[0])
  );

  csc_north_port u_north (
    .clk       (clk),
    .result    (result_chain[4]),
    .fec_valid (fec_valid),
    .fec_lag   (fec_lag),
    .fec_sym   (fec_sym),
    .fec_slip  (fec_slip)
  );

  // spine, row 0 at the south
  assign config_chain[0] = {cfg_pilot_enable, cfg_lag_enable, cfg_lag_threshold, cfg_lag_window, cfg_seed_y,
                            cfg_seed_x, cfg_pen2, cfg_pen1};
  assign result_chain[0] = '0;
  assign feedback_chain[4] = '0;

  for (genvar r = 0; r < 4; r++) begin : g_row
    csc_spine_row #(
      .ROW (r)
    ) u_row (
      .clk            (clk),
      .cpr_in         (cpr_chain[r]),
      .cpr_out        (cpr_chain[r+1]),
      .slice_in       (slice_in[2*r+1 : 2*r]),
      .slice_out      (slice_out[2*r+1 : 2*r]),
      .result_in      (result_chain[r]),
      .result_out     (result_chain[r+1]),
      .slice_feedback (slice_feedback[2*r+1 : 2*r]),
      .feedback_in    (feedback_chain[r+1]),
      .feedback_out   (feedback_chain[r]),
      .config_in      (config_chain[r]),
      .config_out     (config_chain[r+1]),
      .reset_in       (row_rst_n),
      .slice_rst_n    (slice_rst_n[r]),
      .event_slip     (event_slip[2*r+1 : 2*r]),
      .event_lag      (event_lag[2*r+1 : 2*r])
    );
  end

  for (genvar s = 0; s < 8; s++) begin : g_bundle
    assign in_valid[s] = slice_in[s][279];
    assign in_sync[s] = slice_in[s][278];
    assign in_corr[s] = slice_in[s][277:276];
    assign in_phase[s] = slice_in[s][275:256];
    assign in_sym[s] = slice_in[s][255:0];
    assign slice_out[s] = {out_valid[s], out_lag[s], out_slip[s], out_sym[s]};
    assign slice_feedback[s] = {fb_quad[s], fb_slip[s]};
  end

  // AHB-Lite and registers
  csc_ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst_n         (rst_n),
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
    .request       (request),
    .hold_address  (hold_address),
    .hold_write    (hold_write),
    .hold_wdata    (hold_wdata),
    .acknowledge   (acknowledge),
    .armed         (armed),
    .read_data     (read_data)
  );

  csc_reg_bank u_regs (
    .clk               (clk),
    .rst_n             (register_rst_n),
    .test_mode         (test_mode),
    .request           (request),
    .hold_address      (hold_address),
    .hold_write        (hold_write),
    .hold_wdata        (hold_wdata),
    .acknowledge       (acknowledge),
    .armed             (armed),
    .read_data         (read_data),
    .cfg_pen1          (cfg_pen1),
    .cfg_pen2          (cfg_pen2),
    .cfg_seed_x        (cfg_seed_x),
    .cfg_seed_y        (cfg_seed_y),
    .cfg_lag_window    (cfg_lag_window),
    .cfg_lag_threshold (cfg_lag_threshold),
    .cfg_lag_enable    (cfg_lag_enable),
    .cfg_pilot_enable  (cfg_pilot_enable),
    .slice_slip        (event_slip),
    .slice_lag         (event_lag),
    .bist_start        (bist_start),
    .bist_read_index   (bist_read_index),
    .bist_read_word    (bist_read_word)
  );

  // memory BIST
  csc_bist_ctrl u_bist (
    .clk              (clk),
    .rst_n            (bist_rst_n),
    .test_mode        (test_mode),
    .start            (bist_start),
    .read_index       (bist_read_index),
    .read_word        (bist_read_word),
    .slice_enable     (bist_enable),
    .slice_write      (bist_write),
    .slice_read       (bist_read),
    .slice_address    (bist_addr),
    .slice_polarity   (bist_polarity),
    .slice_background (bist_background),
    .fail_valid       (bist_fail_valid),
    .fail_mask        (bist_fail_mask),
    .fail_address     (bist_fail_addr),
    .fail_bit         (bist_fail_bit)
  );

  // The top's own scan chains are stitched in the layout.
  assign scan_out[63:48] = '0;

  // slices

  csc_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n[0]),
    .in_valid          (in_valid[0]),
    .in_sync           (in_sync[0]),
    .in_corr           (in_corr[0]),
    .in_sym            (in_sym[0]),
    .in_phase          (in_phase[0]),
    .cfg_pen1          (config_chain[1][9:0]),
    .cfg_pen2          (config_chain[1][19:10]),
    .cfg_seed_x        (config_chain[1][26:20]),
    .cfg_seed_y        (config_chain[1][33:27]),
    .cfg_lag_window    (config_chain[1][36:34]),
    .cfg_lag_threshold (config_chain[1][52:37]),
    .cfg_lag_enable    (config_chain[1][53]),
    .cfg_pilot_enable  (config_chain[1][54]),
    .out_valid         (out_valid[0]),
    .out_lag           (out_lag[0]),
    .out_sym           (out_sym[0]),
    .out_slip          (out_slip[0]),
    .fb_slip           (fb_slip[0]),
    .fb_quad           (fb_quad[0]),
    .bist_enable       (bist_enable[0]),
    .bist_write        (bist_write[0]),
    .bist_read         (bist_read[0]),
    .bist_addr         (bist_addr[0]),
    .bist_polarity     (bist_polarity[0]),
    .bist_background   (bist_background[0]),
    .bist_fail_valid   (bist_fail_valid[0]),
    .bist_fail_mask    (bist_fail_mask[0]),
    .bist_fail_addr    (bist_fail_addr[0]),
    .bist_fail_bit     (bist_fail_bit[0]),
    .scan_in           (scan_in[5:0]),
    .scan_out          (scan_out[5:0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  csc_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n[0]),
    .in_valid          (in_valid[1]),
    .in_sync           (in_sync[1]),
    .in_corr           (in_corr[1]),
    .in_sym            (in_sym[1]),
    .in_phase          (in_phase[1]),
    .cfg_pen1          (config_chain[1][9:0]),
    .cfg_pen2          (config_chain[1][19:10]),
    .cfg_seed_x        (config_chain[1][26:20]),
    .cfg_seed_y        (config_chain[1][33:27]),
    .cfg_lag_window    (config_chain[1][36:34]),
    .cfg_lag_threshold (config_chain[1][52:37]),
    .cfg_lag_enable    (config_chain[1][53]),
    .cfg_pilot_enable  (config_chain[1][54]),
    .out_valid         (out_valid[1]),
    .out_lag           (out_lag[1]),
    .out_sym           (out_sym[1]),
    .out_slip          (out_slip[1]),
    .fb_slip           (fb_slip[1]),
    .fb_quad           (fb_quad[1]),
    .bist_enable       (bist_enable[1]),
    .bist_write        (bist_write[1]),
    .bist_read         (bist_read[1]),
    .bist_addr         (bist_addr[1]),
    .bist_polarity     (bist_polarity[1]),
    .bist_background   (bist_background[1]),
    .bist_fail_valid   (bist_fail_valid[1]),
    .bist_fail_mask    (bist_fail_mask[1]),
    .bist_fail_addr    (bist_fail_addr[1]),
    .bist_fail_bit     (bist_fail_bit[1]),
    .scan_in           (scan_in[11:6]),
    .scan_out          (scan_out[11:6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  csc_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n[1]),
    .in_valid          (in_valid[2]),
    .in_sync           (in_sync[2]),
    .in_corr           (in_corr[2]),
    .in_sym            (in_sym[2]),
    .in_phase          (in_phase[2]),
    .cfg_pen1          (config_chain[2][9:0]),
    .cfg_pen2          (config_chain[2][19:10]),
    .cfg_seed_x        (config_chain[2][26:20]),
    .cfg_seed_y        (config_chain[2][33:27]),
    .cfg_lag_window    (config_chain[2][36:34]),
    .cfg_lag_threshold (config_chain[2][52:37]),
    .cfg_lag_enable    (config_chain[2][53]),
    .cfg_pilot_enable  (config_chain[2][54]),
    .out_valid         (out_valid[2]),
    .out_lag           (out_lag[2]),
    .out_sym           (out_sym[2]),
    .out_slip          (out_slip[2]),
    .fb_slip           (fb_slip[2]),
    .fb_quad           (fb_quad[2]),
    .bist_enable       (bist_enable[2]),
    .bist_write        (bist_write[2]),
    .bist_read         (bist_read[2]),
    .bist_addr         (bist_addr[2]),
    .bist_polarity     (bist_polarity[2]),
    .bist_background   (bist_background[2]),
    .bist_fail_valid   (bist_fail_valid[2]),
    .bist_fail_mask    (bist_fail_mask[2]),
    .bist_fail_addr    (bist_fail_addr[2]),
    .bist_fail_bit     (bist_fail_bit[2]),
    .scan_in           (scan_in[17:12]),
    .scan_out          (scan_out[17:12]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  csc_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n[1]),
    .in_valid          (in_valid[3]),
    .in_sync           (in_sync[3]),
    .in_corr           (in_corr[3]),
    .in_sym            (in_sym[3]),
    .in_phase          (in_phase[3]),
    .cfg_pen1          (config_chain[2][9:0]),
    .cfg_pen2          (config_chain[2][19:10]),
    .cfg_seed_x        (config_chain[2][26:20]),
    .cfg_seed_y        (config_chain[2][33:27]),
    .cfg_lag_window    (config_chain[2][36:34]),
    .cfg_lag_threshold (config_chain[2][52:37]),
    .cfg_lag_enable    (config_chain[2][53]),
    .cfg_pilot_enable  (config_chain[2][54]),
    .out_valid         (out_valid[3]),
    .out_lag           (out_lag[3]),
    .out_sym           (out_sym[3]),
    .out_slip          (out_slip[3]),
    .fb_slip           (fb_slip[3]),
    .fb_quad           (fb_quad[3]),
    .bist_enable       (bist_enable[3]),
    .bist_write        (bist_write[3]),
    .bist_read         (bist_read[3]),
    .bist_addr         (bist_addr[3]),
    .bist_polarity     (bist_polarity[3]),
    .bist_background   (bist_background[3]),
    .bist_fail_valid   (bist_fail_valid[3]),
    .bist_fail_mask    (bist_fail_mask[3]),
    .bist_fail_addr    (bist_fail_addr[3]),
    .bist_fail_bit     (bist_fail_bit[3]),
    .scan_in           (scan_in[23:18]),
    .scan_out          (scan_out[23:18]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  csc_slice u_slice4 (
    .clk               (clk),
    .rst_n             (slice_rst_n[2]),
    .in_valid          (in_valid[4]),
    .in_sync           (in_sync[4]),
    .in_corr           (in_corr[4]),
    .in_sym            (in_sym[4]),
    .in_phase          (in_phase[4]),
    .cfg_pen1          (config_chain[3][9:0]),
    .cfg_pen2          (config_chain[3][19:10]),
    .cfg_seed_x        (config_chain[3][26:20]),
    .cfg_seed_y        (config_chain[3][33:27]),
    .cfg_lag_window    (config_chain[3][36:34]),
    .cfg_lag_threshold (config_chain[3][52:37]),
    .cfg_lag_enable    (config_chain[3][53]),
    .cfg_pilot_enable  (config_chain[3][54]),
    .out_valid         (out_valid[4]),
    .out_lag           (out_lag[4]),
    .out_sym           (out_sym[4]),
    .out_slip          (out_slip[4]),
    .fb_slip           (fb_slip[4]),
    .fb_quad           (fb_quad[4]),
    .bist_enable       (bist_enable[4]),
    .bist_write        (bist_write[4]),
    .bist_read         (bist_read[4]),
    .bist_addr         (bist_addr[4]),
    .bist_polarity     (bist_polarity[4]),
    .bist_background   (bist_background[4]),
    .bist_fail_valid   (bist_fail_valid[4]),
    .bist_fail_mask    (bist_fail_mask[4]),
    .bist_fail_addr    (bist_fail_addr[4]),
    .bist_fail_bit     (bist_fail_bit[4]),
    .scan_in           (scan_in[29:24]),
    .scan_out          (scan_out[29:24]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  csc_slice u_slice5 (
    .clk               (clk),
    .rst_n             (slice_rst_n[2]),
    .in_valid          (in_valid[5]),
    .in_sync           (in_sync[5]),
    .in_corr           (in_corr[5]),
    .in_sym            (in_sym[5]),
    .in_phase          (in_phase[5]),
    .cfg_pen1          (config_chain[3][9:0]),
    .cfg_pen2          (config_chain[3][19:10]),
    .cfg_seed_x        (config_chain[3][26:20]),
    .cfg_seed_y        (config_chain[3][33:27]),
    .cfg_lag_window    (config_chain[3][36:34]),
    .cfg_lag_threshold (config_chain[3][52:37]),
    .cfg_lag_enable    (config_chain[3][53]),
    .cfg_pilot_enable  (config_chain[3][54]),
    .out_valid         (out_valid[5]),
    .out_lag           (out_lag[5]),
    .out_sym           (out_sym[5]),
    .out_slip          (out_slip[5]),
    .fb_slip           (fb_slip[5]),
    .fb_quad           (fb_quad[5]),
    .bist_enable       (bist_enable[5]),
    .bist_write        (bist_write[5]),
    .bist_read         (bist_read[5]),
    .bist_addr         (bist_addr[5]),
    .bist_polarity     (bist_polarity[5]),
    .bist_background   (bist_background[5]),
    .bist_fail_valid   (bist_fail_valid[5]),
    .bist_fail_mask    (bist_fail_mask[5]),
    .bist_fail_addr    (bist_fail_addr[5]),
    .bist_fail_bit     (bist_fail_bit[5]),
    .scan_in           (scan_in[35:30]),
    .scan_out          (scan_out[35:30]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  csc_slice u_slice6 (
    .clk               (clk),
    .rst_n             (slice_rst_n[3]),
    .in_valid          (in_valid[6]),
    .in_sync           (in_sync[6]),
    .in_corr           (in_corr[6]),
    .in_sym            (in_sym[6]),
    .in_phase          (in_phase[6]),
    .cfg_pen1          (config_chain[4][9:0]),
    .cfg_pen2          (config_chain[4][19:10]),
    .cfg_seed_x        (config_chain[4][26:20]),
    .cfg_seed_y        (config_chain[4][33:27]),
    .cfg_lag_window    (config_chain[4][36:34]),
    .cfg_lag_threshold (config_chain[4][52:37]),
    .cfg_lag_enable    (config_chain[4][53]),
    .cfg_pilot_enable  (config_chain[4][54]),
    .out_valid         (out_valid[6]),
    .out_lag           (out_lag[6]),
    .out_sym           (out_sym[6]),
    .out_slip          (out_slip[6]),
    .fb_slip           (fb_slip[6]),
    .fb_quad           (fb_quad[6]),
    .bist_enable       (bist_enable[6]),
    .bist_write        (bist_write[6]),
    .bist_read         (bist_read[6]),
    .bist_addr         (bist_addr[6]),
    .bist_polarity     (bist_polarity[6]),
    .bist_background   (bist_background[6]),
    .bist_fail_valid   (bist_fail_valid[6]),
    .bist_fail_mask    (bist_fail_mask[6]),
    .bist_fail_addr    (bist_fail_addr[6]),
    .bist_fail_bit     (bist_fail_bit[6]),
    .scan_in           (scan_in[41:36]),
    .scan_out          (scan_out[41:36]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  csc_slice u_slice7 (
    .clk               (clk),
    .rst_n             (slice_rst_n[3]),
    .in_valid          (in_valid[7]),
    .in_sync           (in_sync[7]),
    .in_corr           (in_corr[7]),
    .in_sym            (in_sym[7]),
    .in_phase          (in_phase[7]),
    .cfg_pen1          (config_chain[4][9:0]),
    .cfg_pen2          (config_chain[4][19:10]),
    .cfg_seed_x        (config_chain[4][26:20]),
    .cfg_seed_y        (config_chain[4][33:27]),
    .cfg_lag_window    (config_chain[4][36:34]),
    .cfg_lag_threshold (config_chain[4][52:37]),
    .cfg_lag_enable    (config_chain[4][53]),
    .cfg_pilot_enable  (config_chain[4][54]),
    .out_valid         (out_valid[7]),
    .out_lag           (out_lag[7]),
    .out_sym           (out_sym[7]),
    .out_slip          (out_slip[7]),
    .fb_slip           (fb_slip[7]),
    .fb_quad           (fb_quad[7]),
    .bist_enable       (bist_enable[7]),
    .bist_write        (bist_write[7]),
    .bist_read         (bist_read[7]),
    .bist_addr         (bist_addr[7]),
    .bist_polarity     (bist_polarity[7]),
    .bist_background   (bist_background[7]),
    .bist_fail_valid   (bist_fail_valid[7]),
    .bist_fail_mask    (bist_fail_mask[7]),
    .bist_fail_addr    (bist_fail_addr[7]),
    .bist_fail_bit     (bist_fail_bit[7]),
    .scan_in           (scan_in[47:42]),
    .scan_out          (scan_out[47:42]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

endmodule
