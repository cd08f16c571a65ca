// Symbol delay buffer of the slice
// Each lane has its own 128x64 SRAM, and all lanes share one address register. The symbols of an
// even step are held for a cycle and written with those of the odd step as one word. In the cycle
// of each even step we read the oldest word, register it and split it again, so that a symbol
// reaches the rotator exactly 256 cycles after the input register. The step flags travel beside
// the SRAMs in flop delay lines.
module csc_delay_buffer (
  input  logic              clk,
  input  logic              test_mode,

  // r0 stage
  input  logic              r0_live,
  input  logic [255:0]      r0_sym,
  input  logic              r0_step_valid,
  input  logic [1:0]        r0_corr,

  // lag slip of a pilot step, four cycles after its r0 cycle
  input  logic              lag_flag,

  // BIST collar
  input  logic              bist_sel,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [6:0]        bist_addr,
  input  logic [31:0]       bist_wdata,
  output logic [7:0][63:0]  read_word,

  // rotator input
  output logic [255:0]      buf_sym,
  output logic              buf_valid,
  output logic              buf_lag,
  output logic [1:0]        buf_corr
);

  localparam int LAG_STAGES = 252;

  logic              odd;
  logic [6:0]        addr;
  logic [7:0][63:0]  write_word;
  logic [7:0][63:0]  ram_out;

  logic [255:0]            valid_line;
  logic [255:0][1:0]       corr_line;
  logic [LAG_STAGES-1:0]   lag_line;

  // access schedule
  // Even steps read and odd steps write. The address goes down by one and then up by two, so that
  // the read at step 2k takes address k+1, the oldest live word, and the write at step 2k+1 puts
  // pair k at address k.
  always_ff @(posedge clk) begin
    if (!r0_live) begin
      odd <= 1'b0;
      addr <= 7'd1;
    end else begin
      odd <= !odd;
      addr <= odd ? addr + 7'd2 : addr - 7'd1;
    end
  end

  // lane registers
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        even_clk;
    logic        read_clk;
    logic [31:0] even_sym;
    logic [63:0] word;

    csc_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (!odd),
      .test_enable (test_mode),
      .gated_clk   (even_clk)
    );

    always_ff @(posedge even_clk)
      even_sym <= r0_sym[32*lane +: 32];

    assign write_word[lane] = {r0_sym[32*lane +: 32], even_sym};

    // The read word is captured in the cycle after every read, and every cycle during BIST.
    csc_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (odd || bist_sel),
      .test_enable (test_mode),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk)
      word <= ram_out[lane];

    assign read_word[lane] = word;
    assign buf_sym[32*lane +: 32] = odd ? word[63:32] : word[31:0];
  end

  // lane SRAMs
  csc_sram_128x64 u_ram_lane0 (
    .clk        (clk),
    .func_ce    (r0_live),
    .func_we    (odd),
    .func_addr  (addr),
    .func_wdata (write_word[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({bist_wdata, bist_wdata}),
    .rd_out     (ram_out[0])
  );

  csc_sram_128x64 u_ram_lane1 (
    .clk        (clk),
    .func_ce    (r0_live),
    .func_we    (odd),
    .func_addr  (addr),
    .func_wdata (write_word[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({bist_wdata, bist_wdata}),
    .rd_out     (ram_out[1])
  );

  csc_sram_128x64 u_ram_lane2 (
    .clk        (clk),
    .func_ce    (r0_live),
    .func_we    (odd),
    .func_addr  (addr),
    .func_wdata (write_word[2]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({bist_wdata, bist_wdata}),
    .rd_out     (ram_out[2])
  );

  csc_sram_128x64 u_ram_lane3 (
    .clk        (clk),
    .func_ce    (r0_live),
    .func_we    (odd),
    .func_addr  (addr),
    .func_wdata (write_word[3]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({bist_wdata, bist_wdata}),
    .rd_out     (ram_out[3])
  );

  csc_sram_128x64 u_ram_lane4 (
    .clk        (clk),
    .func_ce    (r0_live),
    .func_we    (odd),
    .func_addr  (addr),
    .func_wdata (write_word[4]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({bist_wdata, bist_wdata}),
    .rd_out     (ram_out[4])
  );

  csc_sram_128x64 u_ram_lane5 (
    .clk        (clk),
    .func_ce    (r0_live),
    .func_we    (odd),
    .func_addr  (addr),
    .func_wdata (write_word[5]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({bist_wdata, bist_wdata}),
    .rd_out     (ram_out[5])
  );

  csc_sram_128x64 u_ram_lane6 (
    .clk        (clk),
    .func_ce    (r0_live),
    .func_we    (odd),
    .func_addr  (addr),
    .func_wdata (write_word[6]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({bist_wdata, bist_wdata}),
    .rd_out     (ram_out[6])
  );

  csc_sram_128x64 u_ram_lane7 (
    .clk        (clk),
    .func_ce    (r0_live),
    .func_we    (odd),
    .func_addr  (addr),
    .func_wdata (write_word[7]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({bist_wdata, bist_wdata}),
    .rd_out     (ram_out[7])
  );

  // flag delay lines
  // Only the valid line is cleared on a restart. Lag and corr bits are read with valid alone, so
  // a stale one is never seen.
  always_ff @(posedge clk) begin
    if (!r0_live)
      valid_line <= '0;
    else
      valid_line <= {valid_line[254:0], r0_step_valid};
  end

  always_ff @(posedge clk) begin
    corr_line <= {corr_line[254:0], r0_corr};
    lag_line <= {lag_line[LAG_STAGES-2:0], lag_flag};
  end

  assign buf_valid = valid_line[255];
  assign buf_corr = corr_line[255];
  assign buf_lag = lag_line[LAG_STAGES-1];

endmodule
