// Survivor memory and traceback of the slip trellis
// The decisions of four steps make one word of each polarization's survivor SRAM, written in one
// cycle of four. Every 64 steps a traceback starts from the best state after the newest step and
// follows the decisions back over 160 steps, reading one word in each free cycle and walking its
// four steps in the cycle after the read data is registered. The states of the oldest 64 steps go
// to one of two flop banks, from which the quadrants are read out in step order. Where several
// states share the best path metric, we start from the one whose path passes the previous
// traceback's start state at its start step, so that a block continues the path of the block
// before it. For that, every state carries the state of its path at the previous start step.
module csc_traceback (
  input  logic                 clk,
  input  logic                 test_mode,

  // from the trellis
  input  logic                 dec_live,
  input  logic [3:0][1:0]      dec_x,
  input  logic [3:0][1:0]      dec_y,
  input  logic [3:0][11:0]     pm_x,
  input  logic [3:0][11:0]     pm_y,

  // BIST collar
  input  logic                 bist_sel,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic [31:0]          bist_wdata,
  output logic [31:0]          surv_rdata_x,
  output logic [31:0]          surv_rdata_y,

  // decoded quadrants
  output logic [1:0]           quad_x,
  output logic [1:0]           quad_y
);

  localparam int BLOCK_READS = 40;

  // States of the best path metric, by modulo compare
  function automatic logic [3:0] best_states(input logic [3:0][11:0] metric);
    logic [11:0] spread;
    best_states = '1;
    for (int p = 0; p < 4; p++)
      for (int q = p + 1; q < 4; q++) begin
        spread = metric[q] - metric[p];
        if (spread[11])
          best_states[p] = 1'b0;
        else if (metric[q] != metric[p])
          best_states[q] = 1'b0;
      end
  endfunction

  function automatic logic [1:0] lowest(input logic [3:0] states);
    lowest = states[0] ? 2'd0 : states[1] ? 2'd1 : states[2] ? 2'd2 : 2'd3;
  endfunction

  logic [9:0]                 step;
  logic                       block_start;
  logic                       write_next;
  logic                       read_next;
  logic [5:0]                 reads_left;
  logic [7:0]                 read_word;

  logic                       ram_ce;
  logic                       ram_we;
  logic [7:0]                 ram_addr;
  logic [1:0][3:0][7:0]       ram_wdata;
  logic [1:0][31:0]           ram_rdata;
  logic [1:0][3:0][7:0]       read_data;

  logic                       fetch;
  logic                       walk;
  logic [5:0]                 walks_left;
  logic                       walk_bank;
  logic [1:0][1:0]            walk_state;
  logic [1:0][4:0][1:0]       trace;

  logic [1:0][3:0][1:0]       origin;
  logic [1:0][3:0][1:0]       decision;
  logic                       choose;
  logic [1:0][3:0]            best;
  logic [1:0][3:0]            passes;
  logic [1:0][1:0]            start;
  logic [1:0][1:0]            last_start;
  logic                       start_known;

  logic [1:0][15:0]           group_write;
  logic [1:0][15:0]           group_clk;
  logic [1:0][15:0][1:0][7:0] bank;
  logic [6:0]                 out_index;

  // step count
  // The count equals the step whose decisions the trellis presents, so that step e of a block
  // start is the one with e mod 64 = 31 (e = 64b + 159).
  always_ff @(posedge clk) begin
    if (!dec_live)
      step <= '0;
    else
      step <= step + 10'd1;
  end

  assign block_start = step[5:0] == 6'd31;
  assign write_next = step[1:0] == 2'd3;
  assign read_next = !write_next && reads_left != '0;

  // read schedule
  always_ff @(posedge clk) begin
    if (!dec_live)
      reads_left <= '0;
    else if (block_start)
      reads_left <= 6'(BLOCK_READS);
    else if (read_next)
      reads_left <= reads_left - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (block_start)
      read_word <= step[9:2];
    else if (read_next)
      read_word <= read_word - 8'd1;
  end

  // survivor SRAM port
  // A word of steps 4m to 4m+3 is complete after step 4m+3 and is written in the next cycle, in
  // which the first byte is already being overwritten.
  always_ff @(posedge clk) begin
    ram_ce <= dec_live && (write_next || read_next);
    ram_we <= dec_live && write_next;
    ram_addr <= write_next ? step[9:2] : read_word;
    ram_wdata[0][step[1:0]] <= dec_x;
    ram_wdata[1][step[1:0]] <= dec_y;
  end

  csc_sram_256x32 u_ram_surv_x (
    .clk        (clk),
    .func_ce    (ram_ce),
    .func_we    (ram_we),
    .func_addr  (ram_addr),
    .func_wdata (ram_wdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rd_out     (ram_rdata[0])
  );

  csc_sram_256x32 u_ram_surv_y (
    .clk        (clk),
    .func_ce    (ram_ce),
    .func_we    (ram_we),
    .func_addr  (ram_addr),
    .func_wdata (ram_wdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rd_out     (ram_rdata[1])
  );

  always_ff @(posedge clk) begin
    surv_rdata_x <= ram_rdata[0];
    surv_rdata_y <= ram_rdata[1];
  end

  assign read_data[0] = surv_rdata_x;
  assign read_data[1] = surv_rdata_y;

  // start state
  // origin[s] is the state, at the previous start step, of the path that ends in s. The choice is
  // made in the cycle after the block start, well ahead of the first walk, from the best states
  // registered at the start.
  assign decision[0] = dec_x;
  assign decision[1] = dec_y;

  always_ff @(posedge clk) begin
    for (int pol = 0; pol < 2; pol++)
      for (int s = 0; s < 4; s++)
        origin[pol][s] <= choose ? decision[pol][s] : origin[pol][decision[pol][s]];
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      best[0] <= best_states(pm_x);
      best[1] <= best_states(pm_y);
    end
  end

  always_comb begin
    for (int pol = 0; pol < 2; pol++) begin
      for (int s = 0; s < 4; s++)
        passes[pol][s] = best[pol][s] && start_known && origin[pol][s] == last_start[pol];
      start[pol] = lowest(passes[pol] != '0 ? passes[pol] : best[pol]);
    end
  end

  always_ff @(posedge clk) begin
    if (!dec_live) begin
      choose <= 1'b0;
      start_known <= 1'b0;
    end else begin
      choose <= block_start;
      if (choose)
        start_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (choose)
      last_start <= start;
  end

  // walk four steps
  always_ff @(posedge clk) begin
    if (!dec_live) begin
      fetch <= 1'b0;
      walk <= 1'b0;
    end else begin
      fetch <= ram_ce && !ram_we;
      walk <= fetch;
    end
  end

  always_comb begin
    for (int pol = 0; pol < 2; pol++) begin
      trace[pol][0] = walk_state[pol];
      for (int j = 0; j < 4; j++)
        trace[pol][j + 1] = read_data[pol][3 - j][2 * trace[pol][j] +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      walks_left <= 6'(BLOCK_READS - 1);
      walk_bank <= step[6];
    end else if (walk)
      walks_left <= walks_left - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (choose)
      walk_state <= start;
    else if (walk) begin
      walk_state[0] <= trace[0][4];
      walk_state[1] <= trace[1][4];
    end
  end

  // reorder banks
  // The last 16 words of a block hold its own steps, newest group first. Each group of four steps
  // has its own clock gate, because a group is written once in 128 cycles.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar g = 0; g < 16; g++) begin : g_group
      logic [1:0][7:0] states;

      assign group_write[b][g] = walk && walks_left == 6'(g) && walk_bank == 1'(b);

      csc_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_write[b][g]),
        .test_enable (test_mode),
        .gated_clk   (group_clk[b][g])
      );

      always_ff @(posedge group_clk[b][g]) begin
        states[0] <= {trace[0][0], trace[0][1], trace[0][2], trace[0][3]};
        states[1] <= {trace[1][0], trace[1][1], trace[1][2], trace[1][3]};
      end

      assign bank[b][g] = states;
    end
  end

  // quadrant of step n, read when the count is n + 250
  assign out_index = step[6:0] + 7'd6;

  always_ff @(posedge clk) begin
    quad_x <= bank[out_index[6]][out_index[5:2]][0][2 * out_index[1:0] +: 2];
    quad_y <= bank[out_index[6]][out_index[5:2]][1][2 * out_index[1:0] +: 2];
  end

endmodule
