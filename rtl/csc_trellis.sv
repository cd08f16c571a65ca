// Add-compare-select of the slip trellis, four quadrant states a polarization
// Each cycle every state s takes the smallest of the four candidates PM[p] + bm(p, s) and records
// the winning predecessor p as its decision. Path metrics are 12-bit and compared modulo 4096,
// which is exact because saturated branch metrics keep any two candidates within 2046 of each
// other. This loop closes in one cycle and is the slice's critical path.
module csc_trellis (
  input  logic                  clk,

  // from the branch metrics, indexed by destination state and quadrant step
  input  logic                  bm_live,
  input  logic [3:0][3:0][9:0]  bm_x,
  input  logic [3:0][3:0][9:0]  bm_y,

  // to the traceback, indexed by state
  output logic                  dec_live,
  output logic [3:0][1:0]       dec_x,
  output logic [3:0][1:0]       dec_y,
  output logic [3:0][11:0]      pm_x,
  output logic [3:0][11:0]      pm_y
);

  localparam logic [11:0] PATH_SPREAD_MAX = 12'd1023;
  localparam logic [11:0] CANDIDATE_SPREAD_MAX = 12'd2046;

  logic [1:0][3:0][3:0][9:0]  metric;
  logic [1:0][3:0][11:0]      path;
  logic [1:0][3:0][3:0][11:0] candidate;
  logic [11:0]                spread;
  logic [1:0][3:0][3:0][3:0]  beats;
  logic [1:0][3:0][3:0]       select;
  logic [1:0][3:0][11:0]      path_next;
  logic [1:0][3:0][1:0]       decision;

  assign metric[0] = bm_x;
  assign metric[1] = bm_y;
  assign path[0] = pm_x;
  assign path[1] = pm_y;

  // add, compare, select
  // For p < q, p keeps the pair unless candidate q is smaller modulo 4096, so ties go to the lower
  // predecessor.
  always_comb begin
    for (int pol = 0; pol < 2; pol++)
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < 4; p++)
          candidate[pol][s][p] = path[pol][p] + 12'(metric[pol][s][(s - p) & 3]);
        beats[pol][s] = '1;
        for (int p = 0; p < 4; p++)
          for (int q = p + 1; q < 4; q++) begin
            spread = candidate[pol][s][q] - candidate[pol][s][p];
            beats[pol][s][p][q] = !spread[11];
            beats[pol][s][q][p] = spread[11];
          end
        for (int p = 0; p < 4; p++) begin
          select[pol][s][p] = bm_live;
          for (int q = 0; q < 4; q++)
            if (q != p)
              select[pol][s][p] = select[pol][s][p] && beats[pol][s][p][q];
        end
        path_next[pol][s] = '0;
        for (int p = 0; p < 4; p++)
          path_next[pol][s] = path_next[pol][s] | (candidate[pol][s][p] & {12{select[pol][s][p]}});
        decision[pol][s] = {select[pol][s][3] || select[pol][s][2], select[pol][s][3] || select[pol][s][1]};
      end
  end

  // path metrics and decisions
  // The restart clears the path metrics through the select lines, which keeps the reset gate out of
  // the loop.
  always_ff @(posedge clk) begin
    pm_x <= path_next[0];
    pm_y <= path_next[1];
    dec_live <= bm_live;
    dec_x <= decision[0];
    dec_y <= decision[1];
  end

  // metric spread
  // Any two path metrics of a polarization must stay within 1023 of each other. With branch
  // metrics below 1024 this keeps every compared pair of candidates within 2046, the range in which
  // the modulo compare is exact. The 12-bit candidates alone cannot show a wider spread, because it
  // wraps around into a legal one.
  function automatic logic near(input logic [11:0] difference, input logic [11:0] limit);
    near = difference <= limit || 12'(-difference) <= limit;
  endfunction

`ifndef SYNTHESIS
  // The path metrics have no reset and power up as anything, so the spread is checked only once a
  // restart (bm_live low) has cleared them.
  logic restarted = 1'b0;

  always @(posedge clk)
    if (!bm_live)
      restarted <= 1'b1;

  always @(posedge clk) begin
    if (bm_live && restarted)
      for (int pol = 0; pol < 2; pol++)
        for (int p = 0; p < 4; p++)
          for (int q = p + 1; q < 4; q++) begin
            assert (near(path[pol][q] - path[pol][p], PATH_SPREAD_MAX));
            for (int s = 0; s < 4; s++)
              assert (near(candidate[pol][s][q] - candidate[pol][s][p], CANDIDATE_SPREAD_MAX));
          end
  end
`endif

endmodule
