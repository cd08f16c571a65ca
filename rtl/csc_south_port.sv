// South strip: CPR capture register and slip feedback output register
module csc_south_port (
  input  logic                clk,

  // CPR pins
  input  logic [7:0]          cpr_valid,
  input  logic [7:0]          cpr_sync,
  input  logic [15:0]         cpr_corr,
  input  logic [2047:0]       cpr_sym,
  input  logic [159:0]        cpr_phase,
  output logic [15:0]         cpr_fb_slip,
  output logic [31:0]         cpr_fb_quad,

  // spine side, one bundle an engine
  output logic [7:0][279:0]   capture,
  input  logic [7:0][5:0]     feedback
);

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      capture[e] <= {cpr_valid[e], cpr_sync[e], cpr_corr[2*e +: 2], cpr_phase[20*e +: 20], cpr_sym[256*e +: 256]};
      cpr_fb_slip[2*e +: 2] <= feedback[e][1:0];
      cpr_fb_quad[4*e +: 4] <= feedback[e][5:2];
    end
  end

endmodule
