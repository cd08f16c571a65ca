// North strip: FEC output register
module csc_north_port (
  input  logic                clk,

  // spine side, one bundle an engine
  input  logic [7:0][259:0]   result,

  // FEC pins
  output logic [7:0]          fec_valid,
  output logic [7:0]          fec_lag,
  output logic [2047:0]       fec_sym,
  output logic [15:0]         fec_slip
);

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      fec_valid[e] <= result[e][259];
      fec_lag[e] <= result[e][258];
      fec_slip[2*e +: 2] <= result[e][257:256];
      fec_sym[256*e +: 256] <= result[e][255:0];
    end
  end

endmodule
