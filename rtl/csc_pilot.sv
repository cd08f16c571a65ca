// Pilot tracker and correlator
// After in_sync the tracker counts valid steps to find every pilot and its lane, and a PRBS7 a
// polarization gives the expected QPSK pilot. For the pilot's lane we send the four quadrant
// costs to the branch metrics, and for the lanes on either side (across the cycle boundary) we
// add up the lag metrics over a window. A lag that beats lag 0 by the threshold moves the
// pilot lane and raises lag_flag.
module csc_pilot (
  input  logic             clk,

  // r0 stage
  input  logic             r0_live,
  input  logic             r0_valid,
  input  logic             r0_sync,
  input  logic [255:0]     r0_sym,

  // configuration
  input  logic [6:0]       cfg_seed_x,
  input  logic [6:0]       cfg_seed_y,
  input  logic [2:0]       cfg_lag_window,
  input  logic [15:0]      cfg_lag_threshold,
  input  logic             cfg_lag_enable,
  input  logic             cfg_pilot_enable,

  // valid and synced, r0 stage
  output logic             r0_step_valid,

  // to the branch metrics, three cycles after r0
  output logic             pilot_hit,
  output logic [3:0][9:0]  pilot_cost_x,
  output logic [3:0][9:0]  pilot_cost_y,

  // lag slip, four cycles after r0
  output logic             lag_flag
);

  // Both components of a pilot are +1 or -1, so max(|a|, |b|) is |I| + |Q|, and each quadrant
  // cost is twice the sum of the negative or positive parts of I and Q.
  function automatic logic [7:0] magnitude(input logic [7:0] value);
    magnitude = value[7] ? 8'(-value) : value;
  endfunction

  function automatic logic [8:0] lag_metric(input logic [15:0] component);
    lag_metric = {1'b0, magnitude(component[15:8])} + {1'b0, magnitude(component[7:0])};
  endfunction

  // The largest cost is 512 (I = Q = -128 against the opposite pilot) and is held at 511 to fit
  // the 9-bit cost.
  function automatic logic [9:0] cost(input logic [7:0] part_i, input logic [7:0] part_q);
    logic [8:0] sum;
    sum = {1'b0, part_i} + {1'b0, part_q};
    cost = {sum, 1'b0};
  endfunction

  logic              synced;
  logic [3:0]        skip;
  logic [2:0]        lane;
  logic [6:0]        prbs_x;
  logic [6:0]        prbs_y;
  logic [6:0]        window_count;
  logic [6:0]        pilot_index;
  logic [31:0]       last_sym;

  logic              sync_step;
  logic              tracked;
  logic              pilot;
  logic [6:0]        window_mask;
  logic              window_first;
  logic              window_last;
  logic [9:0][31:0]  window_sym;
  logic              lag_up;
  logic              lag_down;

  logic              pilot_1;
  logic              first_1;
  logic              last_1;
  logic              pending_1;
  logic [1:0]        turn_x_1;
  logic [1:0]        turn_y_1;
  logic [31:0]       prev_sym_1;
  logic [31:0]       mid_sym_1;
  logic [31:0]       next_sym_1;
  logic [31:0]       next_sym;

  logic              pilot_2;
  logic              first_2;
  logic              last_2;
  logic [1:0]        turn_x_2;
  logic [1:0]        turn_y_2;
  logic [2:0][8:0]   metric_x_2;
  logic [2:0][8:0]   metric_y_2;
  logic [3:0][7:0]   part_x_2;
  logic [3:0][7:0]   part_y_2;

  logic              last_3;
  logic [2:0][16:0]  lag_sum;
  logic [3:0][9:0]   base_x;
  logic [3:0][9:0]   base_y;
  logic              above_up;
  logic              above_down;
  logic              plus_wins;

  // pilot step
  assign sync_step = r0_live && r0_valid && !synced && r0_sync;
  assign tracked = r0_live && r0_valid && synced;
  assign pilot = sync_step || (tracked && skip == 4'd0);
  assign r0_step_valid = r0_live && r0_valid && (synced || r0_sync);

  assign window_mask = ~(7'h7f << cfg_lag_window);
  assign window_first = window_count == 7'd0;
  assign window_last = window_count >= window_mask;

  // tracker
  // A lag decision arrives while the tracker handles the fourth step after the window's last
  // pilot. Moving skip by one then is the same as at the pilot, because the next pilot is at
  // least seven valid steps later.
  always_ff @(posedge clk) begin
    if (!r0_live) begin
      synced <= 1'b0;
      skip <= 4'd0;
      lane <= 3'd0;
      window_count <= 7'd0;
    end else begin
      if (sync_step)
        synced <= 1'b1;
      skip <= (pilot ? 4'd7 : skip - 4'(tracked)) + 4'(lag_up && lane == 3'd7) - 4'(lag_down && lane == 3'd0);
      lane <= lane + 3'(lag_up) - 3'(lag_down);
      if (pilot)
        window_count <= window_last ? 7'd0 : window_count + 7'd1;
    end
  end

  // pilot sequence
  // Between the last pilot of a sequence and the next, the generators reload their seeds in every
  // cycle, so that seeds written while synced take effect at the next sequence start.
  always_ff @(posedge clk) begin
    if (!r0_live || !(synced || sync_step))
      pilot_index <= 7'd0;
    else if (pilot)
      pilot_index <= (pilot_index == 7'd126) ? 7'd0 : pilot_index + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (!r0_live || !(synced || sync_step) || (pilot_index == 7'd0 && !pilot)) begin
      prbs_x <= cfg_seed_x;
      prbs_y <= cfg_seed_y;
    end else if (pilot) begin
      prbs_x <= {prbs_x[4:0], prbs_x[6] ^ prbs_x[5], prbs_x[5] ^ prbs_x[4]};
      prbs_y <= {prbs_y[4:0], prbs_y[6] ^ prbs_y[5], prbs_y[5] ^ prbs_y[4]};
    end
  end

  // stage 1: pilot lane and its neighbours
  always_ff @(posedge clk)
    last_sym <= r0_sym[255:224];

  // Entry 9 only stands in for lane 0 of the next cycle, which comes a cycle later.
  assign window_sym = {32'b0, r0_sym, last_sym};

  always_ff @(posedge clk) begin
    if (!r0_live)
      pilot_1 <= 1'b0;
    else
      pilot_1 <= pilot;
  end

  // The costs of pilot 1+j turn by one state for each quarter turn of the pilot (1-j, -1-j, -1+j).
  always_ff @(posedge clk) begin
    first_1 <= window_first;
    last_1 <= window_last;
    pending_1 <= lane == 3'd7;
    turn_x_1 <= {prbs_x[6] ^ prbs_x[5], prbs_x[6] ^ prbs_x[4]};
    turn_y_1 <= {prbs_y[6] ^ prbs_y[5], prbs_y[6] ^ prbs_y[4]};
    prev_sym_1 <= window_sym[lane];
    mid_sym_1 <= window_sym[lane + 4'd1];
    next_sym_1 <= window_sym[lane + 4'd2];
  end

  // stage 2: magnitudes
  // Parts 0 and 1 are the negative and positive parts of I, parts 2 and 3 those of Q.
  assign next_sym = pending_1 ? r0_sym[31:0] : next_sym_1;

  always_ff @(posedge clk) begin
    if (!r0_live)
      pilot_2 <= 1'b0;
    else
      pilot_2 <= pilot_1;
  end

  always_ff @(posedge clk) begin
    first_2 <= first_1;
    last_2 <= last_1;
    turn_x_2 <= turn_x_1;
    turn_y_2 <= turn_y_1;
    metric_x_2[0] <= lag_metric(prev_sym_1[31:16]);
    metric_x_2[1] <= lag_metric(mid_sym_1[31:16]);
    metric_x_2[2] <= lag_metric(next_sym[31:16]);
    metric_y_2[0] <= lag_metric(prev_sym_1[15:0]);
    metric_y_2[1] <= lag_metric(mid_sym_1[15:0]);
    metric_y_2[2] <= lag_metric(next_sym[15:0]);
    for (int part = 0; part < 4; part++) begin
      part_x_2[part] <= (mid_sym_1[31 - 8 * part[1]] ^ part[0]) ? magnitude(mid_sym_1[31 - 8 * part[1] -: 8]) : 8'd0;
      part_y_2[part] <= (mid_sym_1[15 - 8 * part[1]] ^ part[0]) ? magnitude(mid_sym_1[15 - 8 * part[1] -: 8]) : 8'd0;
    end
  end

  // stage 3: quadrant costs
  always_comb begin
    base_x[0] = cost(part_x_2[0], part_x_2[2]);
    base_x[1] = cost(part_x_2[0], part_x_2[3]);
    base_x[2] = cost(part_x_2[1], part_x_2[3]);
    base_x[3] = cost(part_x_2[1], part_x_2[2]);
    base_y[0] = cost(part_y_2[0], part_y_2[2]);
    base_y[1] = cost(part_y_2[0], part_y_2[3]);
    base_y[2] = cost(part_y_2[1], part_y_2[3]);
    base_y[3] = cost(part_y_2[1], part_y_2[2]);
  end

  always_ff @(posedge clk) begin
    if (!r0_live)
      pilot_hit <= 1'b0;
    else
      pilot_hit <= pilot_2 && cfg_pilot_enable;
  end

  always_ff @(posedge clk) begin
    for (int state = 0; state < 4; state++) begin
      pilot_cost_x[state] <= base_x[2'(state) + turn_x_2];
      pilot_cost_y[state] <= base_y[2'(state) + turn_y_2];
    end
  end

  // lag sums over the window
  // The lag 0 sum starts from the threshold, so that the decision needs compares only. A window
  // of 128 pilots gives at most 65536, plus the threshold, which still fits 17 bits.
  always_ff @(posedge clk) begin
    if (pilot_2) begin
      lag_sum[0] <= (first_2 ? 17'd0 : lag_sum[0]) + 17'(metric_x_2[0]) + 17'(metric_y_2[0]);
      lag_sum[1] <= (first_2 ? 17'(cfg_lag_threshold) : lag_sum[1]) + 17'(metric_x_2[1]) + 17'(metric_y_2[1]);
      lag_sum[2] <= (first_2 ? 17'd0 : lag_sum[2]) + 17'(metric_x_2[2]) + 17'(metric_y_2[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (!r0_live)
      last_3 <= 1'b0;
    else
      last_3 <= pilot_2 && last_2;
  end

  // stage 4: lag decision
  assign above_up = lag_sum[2] > lag_sum[1];
  assign above_down = lag_sum[0] > lag_sum[1];
  assign plus_wins = above_up && lag_sum[2] >= lag_sum[0];

  always_ff @(posedge clk) begin
    if (!r0_live || !last_3 || !cfg_lag_enable) begin
      lag_up <= 1'b0;
      lag_down <= 1'b0;
    end else begin
      lag_up <= plus_wins;
      lag_down <= above_down && !plus_wins;
    end
  end

  assign lag_flag = lag_up || lag_down;

endmodule
