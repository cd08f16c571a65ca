// Core reset: synchronizer, then one stage to the top's logic and four to the slices
module csc_reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic top_rst_n,
  output logic slice_rst_n
);

  logic       rst_sync_n;
  logic [3:0] slice_stage;

  csc_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n <= rst_sync_n;
    slice_stage <= {slice_stage[2:0], rst_sync_n};
  end

  assign slice_rst_n = slice_stage[3];

endmodule
