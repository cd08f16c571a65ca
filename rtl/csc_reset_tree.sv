// Core reset: synchronizer, then one stage to the top's logic and four to the slices
module csc_reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic register_rst_n,
  output logic bist_rst_n,
  output logic row_rst_n
);

  logic       rst_sync_n;
  logic [2:0] slice_stage;

  csc_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // The register bank and the BIST controller lie 400 um apart, so each gets its own copy of the first stage.
  // The slices' fourth stage is in each spine row.
  always_ff @(posedge clk) begin
    register_rst_n <= rst_sync_n;
    bist_rst_n <= rst_sync_n;
    slice_stage <= {slice_stage[1:0], rst_sync_n};
  end

  assign row_rst_n = slice_stage[2];

endmodule
