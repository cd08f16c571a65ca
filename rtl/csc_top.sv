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

endmodule
