// Branch metrics of the slip trellis
// For both polarizations we take the phase difference to the latest earlier valid step, turn it
// into a distance d(k) for each quadrant step k and add the step penalty and, on pilot steps, the
// pilot cost of the destination state, saturated at 1023. Invalid steps and the first valid step
// after a restart allow only k = 0, and a step marked by in_corr allows only the nearest step k*.
// The one step that a forced step allows keeps the pilot cost of its destination state.
module csc_branch_metric (
  input  logic                 clk,

  // r0 stage
  input  logic                 r0_live,
  input  logic                 r0_valid,
  input  logic [1:0]           r0_corr,
  input  logic [19:0]          r0_phase,

  // configuration
  input  logic [9:0]           cfg_pen1,
  input  logic [9:0]           cfg_pen2,

  // pilot costs, indexed by state
  input  logic                 pilot_hit,
  input  logic [3:0][9:0]      pilot_cost_x,
  input  logic [3:0][9:0]      pilot_cost_y,

  // to the trellis, indexed by destination state and quadrant step
  output logic                 bm_live,
  output logic [3:0][3:0][9:0] bm_x,
  output logic [3:0][3:0][9:0] bm_y
);

  localparam logic [9:0] METRIC_MAX = 10'd1023;

  function automatic logic [9:0] magnitude(input logic [9:0] value);
    magnitude = value[9] ? 10'(-value) : value;
  endfunction

  function automatic logic [9:0] saturate(input logic [10:0] value);
    saturate = value[10] ? METRIC_MAX : value[9:0];
  endfunction

  logic [1:0][9:0]           phase;
  logic [1:0][9:0]           prev_phase;
  logic                      have_prev;

  logic                      live_1;
  logic                      stay_1;
  logic [1:0]                corr_1;
  logic [1:0][9:0]           delta_1;

  logic                      live_2;
  logic                      stay_2;
  logic [1:0]                corr_2;
  logic [1:0][3:0][9:0]      distance_2;

  logic [3:0][9:0]           penalty;
  logic [1:0][1:0]           nearest;

  logic                      live_3;
  logic [1:0]                forced_3;
  logic [1:0][1:0]           keep_3;
  logic [1:0][3:0][9:0]      score_3;

  logic [1:0][3:0][9:0]      cost;
  logic [1:0][3:0][3:0][9:0] metric;

  assign phase = r0_phase;

  // previous valid phase
  always_ff @(posedge clk) begin
    if (!r0_live)
      have_prev <= 1'b0;
    else if (r0_valid)
      have_prev <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (r0_valid)
      prev_phase <= phase;
  end

  // stage 1: phase difference
  always_ff @(posedge clk) begin
    live_1 <= r0_live;
    stay_1 <= !r0_valid || !have_prev;
    corr_1 <= r0_corr;
    for (int pol = 0; pol < 2; pol++)
      delta_1[pol] <= phase[pol] - prev_phase[pol];
  end

  // stage 2: distance to each quadrant step
  always_ff @(posedge clk) begin
    live_2 <= live_1;
    stay_2 <= stay_1;
    corr_2 <= corr_1;
    for (int pol = 0; pol < 2; pol++)
      for (int k = 0; k < 4; k++)
        distance_2[pol][k] <= magnitude(delta_1[pol] - 10'(256 * k));
  end

  // stage 3: penalties and the nearest step
  assign penalty[0] = '0;
  assign penalty[1] = cfg_pen1;
  assign penalty[2] = cfg_pen2;
  assign penalty[3] = cfg_pen1;

  // A step wins against every lower step by being strictly nearer and against every higher one
  // by being no farther, which gives ties to the lowest step.
  always_comb begin
    for (int pol = 0; pol < 2; pol++) begin
      logic [3:0] wins;
      for (int k = 0; k < 4; k++) begin
        wins[k] = 1'b1;
        for (int j = 0; j < k; j++)
          wins[k] = wins[k] && distance_2[pol][k] < distance_2[pol][j];
        for (int j = k + 1; j < 4; j++)
          wins[k] = wins[k] && !(distance_2[pol][j] < distance_2[pol][k]);
      end
      nearest[pol] = {wins[3] || wins[2], wins[3] || wins[1]};
    end
  end

  always_ff @(posedge clk) begin
    live_3 <= live_2;
    for (int pol = 0; pol < 2; pol++) begin
      forced_3[pol] <= stay_2 || corr_2[pol];
      keep_3[pol] <= stay_2 ? 2'd0 : nearest[pol];
      for (int k = 0; k < 4; k++)
        score_3[pol][k] <= saturate({1'b0, distance_2[pol][k]} + {1'b0, penalty[k]});
    end
  end

  // stage 4: pilot costs of the destination state
  assign cost[0] = pilot_cost_x;
  assign cost[1] = pilot_cost_y;

  always_comb begin
    for (int pol = 0; pol < 2; pol++)
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < 4; k++) begin
          if (forced_3[pol] && 2'(k) != keep_3[pol])
            metric[pol][s][k] = METRIC_MAX;
          else if (forced_3[pol])
            metric[pol][s][k] = pilot_hit ? cost[pol][s] : 10'd0;
          else if (pilot_hit)
            metric[pol][s][k] = saturate({1'b0, score_3[pol][k]} + {1'b0, cost[pol][s]});
          else
            metric[pol][s][k] = score_3[pol][k];
        end
  end

  always_ff @(posedge clk) begin
    bm_live <= live_3;
    bm_x <= metric[0];
    bm_y <= metric[1];
  end

endmodule
