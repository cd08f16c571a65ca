// Survivor SRAM with its BIST collar
module csc_sram_256x32 (
  input  logic        clk,

  // functional port
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [31:0] func_wdata,

  // BIST port
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,

  output logic [31:0] rd_out
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;

  // collar
  assign macro_ce = bist_sel ? bist_ce : func_ce;
  assign macro_we = bist_sel ? bist_we : func_we;
  assign macro_addr = bist_sel ? bist_addr : func_addr;
  assign macro_wdata = bist_sel ? bist_wdata : func_wdata;

  fakeram7_256x32 u_macro (
    .rd_out  (rd_out),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
