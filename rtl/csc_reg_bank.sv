// Core-domain register bank: configuration, slip counters, and the core side of the AHB handshake
//
// After its own reset the bank ignores the request until it has seen it low (armed). An access
// takes three core cycles: the address is copied from the holding register, the BIST controller
// registers its read word, then the read data is captured, any write takes effect, and the
// acknowledge is raised until the request falls. The 24 slip counters saturate at all ones and a
// clear by write wins over an event in the same cycle.
module csc_reg_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // handshake with the AHB-Lite slave
  input  logic            request,
  input  logic [9:0]      hold_address,
  input  logic            hold_write,
  input  logic [31:0]     hold_wdata,
  output logic            acknowledge,
  output logic            armed,
  output logic [31:0]     read_data,

  // configuration for every slice
  output logic [9:0]      cfg_pen1,
  output logic [9:0]      cfg_pen2,
  output logic [6:0]      cfg_seed_x,
  output logic [6:0]      cfg_seed_y,
  output logic [2:0]      cfg_lag_window,
  output logic [15:0]     cfg_lag_threshold,
  output logic            cfg_lag_enable,
  output logic            cfg_pilot_enable,

  // slip events from the slices
  input  logic [7:0][1:0] slice_slip,
  input  logic [7:0]      slice_lag,

  // BIST controller
  output logic            bist_start,
  output logic [4:0]      bist_read_index,
  input  logic [31:0]     bist_read_word
);

  // ID: part number 0x4353_43 and the revision from its tie cells
  localparam logic [23:0] PART = 24'h4353_43;

  // word addresses
  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_PENALTY     = 10'h004;
  localparam logic [9:0] ADDRESS_SEED        = 10'h005;
  localparam logic [9:0] ADDRESS_LAG         = 10'h006;
  localparam logic [9:0] ADDRESS_BIST_CTRL   = 10'h008;
  localparam logic [9:0] ADDRESS_BIST_STATUS = 10'h009;

  logic [7:0]            revision;
  logic                  request_sync;
  logic                  start;
  logic                  step_select;
  logic                  step_fetch;
  logic                  step_commit;
  logic                  write_commit;
  logic [9:0]            access_address;
  logic                  access_write;
  logic                  counter_address;
  logic                  bist_address;
  logic [31:0]           local_word;
  logic [31:0]           local_word_q;
  logic [4:0]            bist_index;
  logic                  counter_address_q;
  logic [7:0][31:0]      slice_word_q;
  logic [7:0][2:0]       slip_event;
  logic [7:0][2:0][31:0] counts;

  // handshake
  csc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (!request_sync)
      armed <= 1'b1;
  end

  assign start = armed && request_sync && !acknowledge && !step_select && !step_fetch && !step_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_select <= 1'b0;
      step_fetch <= 1'b0;
      step_commit <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      step_select <= start;
      step_fetch <= step_select;
      step_commit <= step_fetch;
      if (step_commit)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_address <= hold_address;
      access_write <= hold_write;
    end
  end

  assign write_commit = step_commit && access_write;

  // address decode
  assign counter_address = access_address[9:5] == 5'b00010 && access_address[1:0] != 2'd3;
  assign bist_address = access_address == ADDRESS_BIST_STATUS || access_address[9:4] == 6'b000001;
  // The BIST controller is at mid-spine, so its read index has a register of its own, loaded with the address.
  always_ff @(posedge clk) begin
    if (start)
      bist_index <= hold_address[4:0];
  end

  assign bist_read_index = bist_index;

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pen1 <= 10'd100;
      cfg_pen2 <= 10'd200;
      cfg_seed_x <= 7'h7F;
      cfg_seed_y <= 7'h55;
      cfg_lag_threshold <= 16'd512;
      cfg_lag_window <= 3'd4;
      cfg_lag_enable <= 1'b1;
      cfg_pilot_enable <= 1'b1;
    end else if (write_commit) begin
      case (access_address)
        ADDRESS_PENALTY: begin
          cfg_pen1 <= hold_wdata[9:0];
          cfg_pen2 <= hold_wdata[25:16];
        end
        ADDRESS_SEED: begin
          cfg_seed_x <= hold_wdata[6:0];
          cfg_seed_y <= hold_wdata[14:8];
        end
        ADDRESS_LAG: begin
          cfg_lag_threshold <= hold_wdata[15:0];
          cfg_lag_window <= hold_wdata[18:16];
          cfg_lag_enable <= hold_wdata[24];
          cfg_pilot_enable <= hold_wdata[25];
        end
        default: begin
        end
      endcase
    end
  end

  // BIST start
  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_start <= 1'b0;
    else
      bist_start <= write_commit && access_address == ADDRESS_BIST_CTRL && hold_wdata[0];
  end

  // slip counters, kinds 0 = X, 1 = Y, 2 = lag
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      slip_event[s] <= {slice_lag[s], slice_slip[s]};
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slice
    for (genvar k = 0; k < 3; k++) begin : g_kind
      logic        clear;
      logic        enable;
      logic        gated_clk;
      logic [31:0] count;

      assign clear = write_commit && counter_address && access_address[4:2] == s && access_address[1:0] == k;
      assign enable = !rst_n || clear || (slip_event[s][k] && !(&count));

      csc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n || clear)
          count <= '0;
        else
          count <= count + 32'd1;
      end

      assign counts[s][k] = count;
    end
  end

  // revision field of ID
  csc_revision u_revision (
    .revision (revision)
  );

  // read data
  always_comb begin
    local_word = '0;
    case (access_address)
      ADDRESS_ID: begin
        local_word = {PART, revision};
      end
      ADDRESS_PENALTY: begin
        local_word[9:0] = cfg_pen1;
        local_word[25:16] = cfg_pen2;
      end
      ADDRESS_SEED: begin
        local_word[6:0] = cfg_seed_x;
        local_word[14:8] = cfg_seed_y;
      end
      ADDRESS_LAG: begin
        local_word[15:0] = cfg_lag_threshold;
        local_word[18:16] = cfg_lag_window;
        local_word[24] = cfg_lag_enable;
        local_word[25] = cfg_pilot_enable;
      end
      default: begin
      end
    endcase
    if (counter_address_q)
      local_word = slice_word_q[access_address[4:2]];
  end

  // The 24 counters are read in two steps: each slice's word first, then the slice.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      slice_word_q[s] <= counts[s][access_address[1:0]];
    end
    counter_address_q <= counter_address;
  end

  // The local word is registered a cycle ahead, since the counters lie along the spine.
  always_ff @(posedge clk) begin
    local_word_q <= local_word;
  end

  always_ff @(posedge clk) begin
    if (step_commit)
      read_data <= bist_address ? bist_read_word : local_word_q;
  end

endmodule
