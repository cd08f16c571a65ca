// Rotator, slip detection and output registers
// Each polarization of every lane is multiplied by j^q, where q is the decoded quadrant of the
// step, and a slip is a change of q from the previous valid output step. A slip is not reported
// at the first valid output after a restart or at a step marked by in_corr.
module csc_output (
  input  logic          clk,
  input  logic          r0_live,

  // rotator input
  input  logic [255:0]  buf_sym,
  input  logic          buf_valid,
  input  logic          buf_lag,
  input  logic [1:0]    buf_corr,
  input  logic [1:0]    quad_x,
  input  logic [1:0]    quad_y,

  // slice outputs
  output logic          out_valid,
  output logic          out_lag,
  output logic [255:0]  out_sym,
  output logic [1:0]    out_slip,
  output logic [1:0]    fb_slip,
  output logic [3:0]    fb_quad
);

  // Negating -128 gives +127.
  function automatic logic [7:0] negate(input logic [7:0] value);
    negate = (value == 8'h80) ? 8'h7f : 8'(-value);
  endfunction

  function automatic logic [15:0] rotate(input logic [15:0] pair, input logic [1:0] quad);
    case (quad)
      2'd0: rotate = pair;
      2'd1: rotate = {negate(pair[7:0]), pair[15:8]};
      2'd2: rotate = {negate(pair[15:8]), negate(pair[7:0])};
      default: rotate = {pair[7:0], negate(pair[15:8])};
    endcase
  endfunction

  logic          seen;
  logic [1:0]    prev_x;
  logic [1:0]    prev_y;
  logic [1:0]    step_x;
  logic [1:0]    step_y;
  logic [1:0]    slip;
  logic [255:0]  rotated;

  // rotator
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      rotated[32 * lane + 16 +: 16] = rotate(buf_sym[32 * lane + 16 +: 16], quad_x);
      rotated[32 * lane +: 16] = rotate(buf_sym[32 * lane +: 16], quad_y);
    end
  end

  // slips
  assign step_x = quad_x - prev_x;
  assign step_y = quad_y - prev_y;
  assign slip[0] = buf_valid && seen && step_x != 2'd0 && !buf_corr[0];
  assign slip[1] = buf_valid && seen && step_y != 2'd0 && !buf_corr[1];

  always_ff @(posedge clk) begin
    if (!r0_live)
      seen <= 1'b0;
    else if (buf_valid)
      seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (buf_valid) begin
      prev_x <= quad_x;
      prev_y <= quad_y;
    end
  end

  // output registers
  // out_slip and fb_slip are separate registers because one drives north and the other south.
  always_ff @(posedge clk) begin
    out_valid <= buf_valid;
    out_lag <= buf_valid && buf_lag;
    out_sym <= buf_valid ? rotated : 256'd0;
    out_slip <= slip;
    fb_slip <= slip;
    fb_quad <= {slip[1] ? step_y : 2'd0, slip[0] ? step_x : 2'd0};
  end

endmodule
