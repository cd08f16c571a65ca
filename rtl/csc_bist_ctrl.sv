// Memory BIST controller at mid-spine
//
// A start runs March C- over 256 addresses twice, with a solid and then a checkerboard
// background, one operation a cycle and 5,120 in all. Every slice gets the command two register
// stages after the controller and its fail report comes back through two more, so all slices test
// and report in step. We count failing macro reads and log the first 16 failing reports in
// arrival order, lower slice first within a cycle, and flag any report that finds the log full.
// REPORT_LATENCY is the slice's delay from bist_read to bist_fail_valid and only sets how long
// bist_enable stays high after the last read.
module csc_bist_ctrl #(
  parameter int REPORT_LATENCY = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // register bank
  input  logic            start,
  input  logic [4:0]      read_index,
  output logic [31:0]     read_word,

  // command, one copy a slice
  output logic [7:0]      slice_enable,
  output logic [7:0]      slice_write,
  output logic [7:0]      slice_read,
  output logic [7:0][7:0] slice_address,
  output logic [7:0]      slice_polarity,
  output logic [7:0]      slice_background,

  // fail reports, one a slice
  input  logic [7:0]      fail_valid,
  input  logic [7:0][9:0] fail_mask,
  input  logic [7:0][7:0] fail_address,
  input  logic [7:0][5:0] fail_bit
);

  // bist_enable stays high until the last report has been counted
  localparam int FLUSH = REPORT_LATENCY + 6;

  logic             running;
  logic             active;
  logic             done;
  logic             background;
  logic [2:0]       element;
  logic [7:0]       address;
  logic             second;
  logic [7:0]       flush;

  logic             descending;
  logic             two_operations;
  logic             last_address;
  logic             next_descending;
  logic             operation_write;
  logic             operation_read;
  logic             polarity;

  logic [12:0]      command;
  logic [12:0]      south_stage;
  logic [12:0]      north_stage;
  logic [12:0]      south_command;
  logic [12:0]      north_command;

  logic [7:0][24:0] report_near;
  logic [7:0][24:0] report_mid;
  logic [7:0]       report_valid;

  logic [7:0][3:0]  mask_ones;
  logic [7:0][3:0]  slice_fails;
  logic [6:0]       total_fails;
  logic [15:0]      fail_count;
  logic [16:0]      fail_sum;

  logic [7:0][2:0]  rank;
  logic [3:0]       report_count;
  logic [4:0]       log_count;
  logic [5:0]       log_sum;
  logic             log_drop;
  logic             log_overflow;
  logic [15:0][26:0] log_entry;

  logic [4:0]            read_index_q;

  logic [26:0]      read_entry;
  logic [3:0]       read_macro;
  logic [31:0]      status;

  // March C- sequence
  assign descending = element == 3'd3 || element == 3'd4;
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign last_address = descending ? address == 8'h00 : address == 8'hFF;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign operation_write = element == 3'd0 || (two_operations && second);
  assign operation_read = element == 3'd5 || (two_operations && !second);

  // Elements 1 and 3 read the background and write its inverse, 2 and 4 the reverse.
  always_comb begin
    case (element)
      3'd1, 3'd3: polarity = second;
      3'd2, 3'd4: polarity = !second;
      default:    polarity = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      active <= 1'b0;
      done <= 1'b0;
    end else if (start && !running) begin
      running <= 1'b1;
      active <= 1'b1;
      done <= 1'b0;
    end else if (active) begin
      if (last_address && (second || !two_operations) && element == 3'd5 && background)
        active <= 1'b0;
    end else if (running && flush == 8'd0) begin
      running <= 1'b0;
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !running) begin
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'h00;
      second <= 1'b0;
      flush <= 8'(FLUSH);
    end else if (active) begin
      if (two_operations && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          address <= next_descending ? 8'hFF : 8'h00;
        end else if (!background) begin
          background <= 1'b1;
          element <= 3'd0;
          address <= 8'h00;
        end
      end
    end else if (running) begin
      flush <= flush - 8'd1;
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command[12:10] <= 3'b000;
    end else begin
      command[12] <= running;
      command[11] <= active && operation_write;
      command[10] <= active && operation_read;
    end
  end

  always_ff @(posedge clk) begin
    command[9:2] <= address;
    command[1] <= polarity;
    command[0] <= background;
  end

  // broadcast, two stages to every row
  always_ff @(posedge clk) begin
    south_stage <= command;
    north_stage <= command;
    south_command <= south_stage;
    north_command <= north_stage;
  end

  for (genvar s = 0; s < 8; s++) begin : g_command
    logic [12:0] row_command;

    assign row_command = s < 4 ? south_command : north_command;
    assign slice_enable[s] = row_command[12];
    assign slice_write[s] = row_command[11];
    assign slice_read[s] = row_command[10];
    assign slice_address[s] = row_command[9:2];
    assign slice_polarity[s] = row_command[1];
    assign slice_background[s] = row_command[0];
  end

  // reports, two stages from every slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      report_near[s] <= {fail_valid[s], fail_mask[s], fail_address[s], fail_bit[s]};
      report_mid[s] <= report_near[s];
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      report_valid[s] = report_mid[s][24] && running;
    end
  end

  // fail count
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      mask_ones[s] = '0;
      for (int m = 0; m < 10; m++) begin
        mask_ones[s] = mask_ones[s] + 4'(report_mid[s][14+m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      slice_fails[s] <= report_valid[s] ? mask_ones[s] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    total_fails <= 7'(slice_fails[0]) + 7'(slice_fails[1]) + 7'(slice_fails[2]) + 7'(slice_fails[3])
                 + 7'(slice_fails[4]) + 7'(slice_fails[5]) + 7'(slice_fails[6]) + 7'(slice_fails[7]);
  end

  assign fail_sum = 17'(fail_count) + 17'(total_fails);

  always_ff @(posedge clk) begin
    if (!rst_n || (start && !running))
      fail_count <= '0;
    else
      fail_count <= fail_sum[16] ? 16'hFFFF : fail_sum[15:0];
  end

  // log position of each report
  always_comb begin
    report_count = '0;
    for (int s = 0; s < 8; s++) begin
      rank[s] = report_count[2:0];
      report_count = report_count + 4'(report_valid[s]);
    end
  end

  assign log_sum = 6'(log_count) + 6'(report_count);
  assign log_drop = log_sum > 6'd16;

  always_ff @(posedge clk) begin
    if (!rst_n || (start && !running))
      log_count <= '0;
    else
      log_count <= log_drop ? 5'd16 : log_sum[4:0];
  end

  // log overflow
  always_ff @(posedge clk) begin
    if (!rst_n || (start && !running))
      log_overflow <= 1'b0;
    else
      log_overflow <= log_overflow || log_drop;
  end

  // log entries, written once each, data only
  for (genvar i = 0; i < 16; i++) begin : g_log
    logic [7:0]  hit;
    logic [26:0] entry_next;
    logic [26:0] entry;
    logic        gated_clk;

    always_comb begin
      entry_next = '0;
      for (int s = 0; s < 8; s++) begin
        hit[s] = report_valid[s] && 5'(log_count) + 5'(rank[s]) == 5'(i);
        if (hit[s])
          entry_next = entry_next | {3'(s), report_mid[s][13:6], report_mid[s][5:0], report_mid[s][23:14]};
      end
    end

    csc_clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= entry_next;
    end

    assign log_entry[i] = entry;
  end

  // read word
  // The read index comes from the register bank in the south strip, so it is registered here first.
  always_ff @(posedge clk) begin
    read_index_q <= read_index;
  end

  assign read_entry = log_entry[read_index_q[3:0]];

  always_comb begin
    read_macro = '0;
    for (int m = 9; m >= 0; m--) begin
      if (read_entry[m])
        read_macro = 4'(m);
    end
  end

  assign status = {fail_count, 3'b000, log_count, 4'b0000, log_overflow, running, fail_count != 16'd0, done};

  always_ff @(posedge clk) begin
    if (!read_index_q[4])
      read_word <= status;
    else if (5'(read_index_q[3:0]) < log_count)
      read_word <= {1'b1, read_entry[26:24], read_macro, read_entry[23:0]};
    else
      read_word <= '0;
  end

endmodule
