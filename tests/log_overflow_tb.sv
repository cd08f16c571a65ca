// Unit bench of the BIST controller's log_overflow (BIST_STATUS[3]) and log count, edge by edge
`timescale 1ns/1ps

module csc_log_overflow_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam int SLICES = 8;
  localparam int LOG_ENTRIES = 16;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_LIMIT = 6000;
  localparam int MISS_LINES = 40;

  // We sample read_word at the falling edge after every rising edge, so inputs driven there are settled
  // before the next rising edge. A report on the fail ports is taken at rising edge n, passes the two
  // collection stages and reaches the log count and log_overflow at edge n + 2. With read_index held at 0 the
  // registered index stays constant and read_word takes the status word one edge later, at n + 3. So the
  // falling edge after n + 3 is the first read that may show a report's count and bit, and every read up to
  // the one after n + 2 must still show the old values. A start or a reset is taken at edge n, clears the log
  // state there and shows at n + 1.
  localparam int REPORT_STAGES = 2;
  localparam int READ_STAGES = 1;
  // index to a log entry: read_index_q, then read_word
  localparam int LOG_READ_EDGES = 3;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic start = 1'b0;
  logic [4:0] read_index = '0;
  wire [31:0] read_word;
  wire [7:0] slice_enable;
  wire [7:0] slice_write;
  wire [7:0] slice_read;
  wire [7:0][7:0] slice_address;
  wire [7:0] slice_polarity;
  wire [7:0] slice_background;
  logic [7:0] fail_valid = '0;
  logic [7:0][9:0] fail_mask = '0;
  logic [7:0][7:0] fail_address = '0;
  logic [7:0][5:0] fail_bit = '0;

  always #(CLK_PERIOD / 2) clk = !clk;

  csc_bist_ctrl u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .start            (start),
    .read_index       (read_index),
    .read_word        (read_word),
    .slice_enable     (slice_enable),
    .slice_write      (slice_write),
    .slice_read       (slice_read),
    .slice_address    (slice_address),
    .slice_polarity   (slice_polarity),
    .slice_background (slice_background),
    .fail_valid       (fail_valid),
    .fail_mask        (fail_mask),
    .fail_address     (fail_address),
    .fail_bit         (fail_bit)
  );

  // reference of the log, from the specification's rules
  typedef struct {
    int slice;
    logic [9:0] mask;
    logic [7:0] address;
    logic [5:0] bit_index;
  } report_t;

  typedef struct {
    int edge_index;
    int count;
    bit overflow;
  } change_t;

  report_t log_entries[$];
  int log_count;
  bit log_overflow;
  int fail_total;
  int serial;
  bit run_active;

  // the log state as the controller holds it after each edge, and as read_word shows it
  change_t changes[$];
  int shown_count;
  bit shown_overflow;
  bit watch;

  int edge_count;
  int misses;
  int miss_lines;
  string case_name;

  // checks
  task automatic miss(input string text);
    misses++;
    if (miss_lines < MISS_LINES)
      $display("FAIL: %s, edge %0d: %s", case_name, edge_count, text);
    miss_lines++;
  endtask

  task automatic check_status();
    while (changes.size() != 0 && changes[0].edge_index <= edge_count - READ_STAGES) begin
      shown_count = changes[0].count;
      shown_overflow = changes[0].overflow;
      void'(changes.pop_front());
    end
    if (!watch)
      return;
    if (read_word[12:8] !== 5'(shown_count) || read_word[3] !== shown_overflow)
      miss($sformatf("log count %0d and log_overflow %b, expected %0d and %b", read_word[12:8], read_word[3],
                     shown_count, shown_overflow));
  endtask

  task automatic tick();
    @(posedge clk);
    edge_count++;
    @(negedge clk);
    check_status();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  task automatic schedule(input int edge_index);
    changes.push_back('{edge_index: edge_index, count: log_count, overflow: log_overflow});
  endtask

  // stimulus
  task automatic core_reset();
    rst_n = 1'b0;
    log_entries.delete();
    log_count = 0;
    log_overflow = 1'b0;
    fail_total = 0;
    run_active = 1'b0;
    schedule(edge_count + 1);
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    idle(4);
  endtask

  // A start during a run is ignored, otherwise it clears the results on the edge that takes it.
  task automatic start_run();
    start = 1'b1;
    if (!run_active) begin
      log_entries.delete();
      log_count = 0;
      log_overflow = 1'b0;
      fail_total = 0;
      run_active = 1'b1;
      schedule(edge_count + 1);
    end
    tick();
    start = 1'b0;
  endtask

  // Every slice set in slices reports a failing read in the same cycle. The log takes them lower slice first
  // and drops what finds it full.
  task automatic send(input logic [SLICES-1:0] slices);
    report_t report;

    for (int s = 0; s < SLICES; s++) begin
      if (!slices[s])
        continue;
      serial++;
      report.slice = s;
      report.mask = 10'(1 << (serial % 10)) | (serial % 3 == 0 ? 10'(1 << ((serial + 4) % 10)) : 10'd0);
      report.address = 8'(serial * 13 + s);
      report.bit_index = 6'(serial * 7);
      fail_valid[s] = 1'b1;
      fail_mask[s] = report.mask;
      fail_address[s] = report.address;
      fail_bit[s] = report.bit_index;
      fail_total += $countones(report.mask);
      if (log_count < LOG_ENTRIES) begin
        log_entries.push_back(report);
        log_count++;
      end else begin
        log_overflow = 1'b1;
      end
    end
    schedule(edge_count + 1 + REPORT_STAGES);
    tick();
    fail_valid = '0;
    fail_mask = '0;
    fail_address = '0;
    fail_bit = '0;
  endtask

  // count reports, one a cycle from slices in turn, gap idle cycles after each
  task automatic send_singles(input int count, input int first_slice);
    for (int i = 0; i < count; i++) begin
      send(8'(1 << ((first_slice + i) % SLICES)));
      idle(i % 3);
    end
  endtask

  task automatic wait_done();
    int cycles;

    cycles = 0;
    while (read_word[0] !== 1'b1 && cycles < RUN_LIMIT) begin
      tick();
      cycles++;
    end
    if (read_word[0] !== 1'b1) begin
      miss($sformatf("done not set %0d cycles after the start", RUN_LIMIT));
      return;
    end
    run_active = 1'b0;
    if (read_word[31:16] !== 16'(fail_total) || read_word[1] !== (fail_total != 0) || read_word[2] !== 1'b0)
      miss($sformatf("status 0x%08h at done, expected fail count %0d, fail %b and not running", read_word,
                     fail_total, fail_total != 0));
  endtask

  // Every logged entry is read back and compared, in arrival order.
  task automatic check_log();
    logic [31:0] expected;
    int lowest;

    watch = 1'b0;
    for (int i = 0; i < log_count; i++) begin
      read_index = 5'(LOG_ENTRIES + i);
      idle(LOG_READ_EDGES);
      lowest = 0;
      for (int m = 9; m >= 0; m--)
        if (log_entries[i].mask[m])
          lowest = m;
      expected = {1'b1, 3'(log_entries[i].slice), 4'(lowest), log_entries[i].address, log_entries[i].bit_index,
                  log_entries[i].mask};
      if (read_word !== expected)
        miss($sformatf("BIST_LOG[%0d] 0x%08h, expected 0x%08h", i, read_word, expected));
    end
    read_index = '0;
    idle(LOG_READ_EDGES);
    watch = 1'b1;
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    core_reset();
    start_run();
    idle(8);
  endtask

  initial begin
    edge_count = 0;
    misses = 0;
    miss_lines = 0;
    serial = 0;
    watch = 1'b0;
    case_name = "reset";
    core_reset();
    watch = 1'b1;

    // 15 logged, then slices 6 and 1 in one cycle: slice 1 is entry 16 and slice 6 is dropped
    begin_case("pair_overflow");
    send_singles(15, 0);
    idle(5);
    send(8'b0100_0010);
    idle(20);

    // a start during the run is ignored and keeps the bit
    start_run();
    idle(20);
    wait_done();
    check_log();
    if (log_entries[15].slice != 1)
      miss("entry 16 of the reference is not slice 1");

    // a start after the run clears the bit and the count on the edge that takes it
    start_run();
    idle(20);

    begin_case("full");
    send_singles(16, 3);
    idle(20);
    wait_done();
    check_log();

    // 14 logged and a pair fill the log exactly
    begin_case("pair_full");
    send_singles(14, 5);
    idle(5);
    send(8'b0010_1000);
    idle(20);
    wait_done();
    check_log();

    // 12 logged, then all slices at once: slices 0 to 3 are logged and 4 to 7 dropped
    begin_case("row_overflow");
    send_singles(12, 2);
    idle(5);
    send(8'hFF);
    idle(20);
    wait_done();
    check_log();

    begin_case("single_overflow");
    send_singles(17, 4);
    idle(20);
    wait_done();
    check_log();

    // a core reset clears the bit
    case_name = "reset_clear";
    core_reset();
    idle(10);

    if (misses != 0) begin
      $display("FAIL: %0d misses", misses);
      $fatal(1);
    end
    $display("PASS: log_overflow and log count on their exact edges in 5 cases, %0d edges", edge_count);
    $finish;
  end

endmodule
