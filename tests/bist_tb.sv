// Memory BIST run of the top at speed, clean or with the SRAM faults of +sram_fault
// Stuck read bits alone are predicted from their entries. The other fault kinds run as one of the fault cases
// below, named by +test, with the faults and the log derived for it. The reference model gives the same logs.
`timescale 1ns/1ps

module csc_bist_tb;

  localparam int RESET_CYCLES = 20;
  localparam int CORE_READY_HCLK = 24;
  localparam int ACCESS_LIMIT = 200;
  localparam int BIST_LIMIT = 6000;
  localparam int BIST_WAIT_LIMIT = 20000;
  localparam int SLICES = 8;
  localparam int LOG_ENTRIES = 16;
  localparam int FIRST_REPORT_CYCLES = 256;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.37;
  localparam real HCLK_DRIVE = 0.2;
  localparam real HCLK_LEAD = 0.1;
  localparam real RESET_FALL = 0.25;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h020;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h024;
  localparam logic [11:0] ADDR_BIST_LOG = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4353_4304;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [63:0] scan_out;

  assign ahb_hready = ahb_hreadyout !== 1'b0;

  csc_top u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cpr_valid     (8'h00),
    .cpr_sync      (8'h00),
    .cpr_corr      (16'h0000),
    .cpr_sym       (2048'h0),
    .cpr_phase     (160'h0),
    .cpr_fb_slip   (),
    .cpr_fb_quad   (),
    .fec_valid     (),
    .fec_lag       (),
    .fec_sym       (),
    .fec_slip      (),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_in       (64'h0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // clocks
  always #0.5 clk = !clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  longint core_cycle = 0;
  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  // The slave's outputs are sampled just before each hclk edge, because the zero-delay cells change them at the
  // edge itself.
  logic sampled_hreadyout;
  logic sampled_hresp;
  logic [31:0] sampled_hrdata;

  initial begin
    #(HCLK_OFFSET - HCLK_LEAD);
    forever begin
      sampled_hreadyout = ahb_hreadyout;
      sampled_hresp = ahb_hresp;
      sampled_hrdata = ahb_hrdata;
      #(HCLK_PERIOD);
    end
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("bist: %s", message);
  endtask

  // AHB-Lite single word transfer, returning at the edge that ends the data phase
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;
    cycles = 0;
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    do begin
      @(posedge hclk);
      if (++cycles > ACCESS_LIMIT)
        $fatal(1, "bist: address phase of 0x%03h not taken within %0d hclk cycles", address, ACCESS_LIMIT);
    end while (sampled_hreadyout !== 1'b1);
    #(HCLK_DRIVE);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    do begin
      @(posedge hclk);
      if (++cycles > ACCESS_LIMIT)
        $fatal(1, "bist: access to 0x%03h not ended within %0d hclk cycles", address, ACCESS_LIMIT);
    end while (sampled_hreadyout !== 1'b1);
    if (sampled_hresp !== 1'b0)
      fail($sformatf("access to 0x%03h ended with HRESP %b", address, sampled_hresp));
    rdata = sampled_hrdata;
  endtask

  // stuck read bits, as the SRAM models take them, and the number of entries of the other kinds
  string fault_text = "";
  int fault_slice[$];
  int fault_macro[$];
  int fault_bit[$];
  int fault_value[$];
  int other_faults = 0;

  function automatic void read_faults();
    string faults;
    int slice;
    int macro;
    int bit_index;
    int value;
    int comma;
    if (!$value$plusargs("sram_fault=%s", faults))
      return;
    fault_text = faults;
    while (faults.len() > 0) begin
      if (faults[0] >= "a" && faults[0] <= "z")
        other_faults++;
      else if ($sscanf(faults, "%d:%d:%d:%d", slice, macro, bit_index, value) == 4) begin
        fault_slice.push_back(slice);
        fault_macro.push_back(macro);
        fault_bit.push_back(bit_index);
        fault_value.push_back(value);
      end else
        $fatal(1, "bist: +sram_fault entry '%s' does not parse", faults);
      comma = 0;
      while (comma < faults.len() && faults[comma] != ",")
        comma++;
      faults = faults.substr(comma + 1, faults.len() - 1);
    end
  endfunction

  function automatic logic [31:0] log_entry(input int slice, input int macro, input int address, input int bit_index);
    return {1'b1, 3'(slice), 4'(macro), 8'(address), 6'(bit_index), 10'(1 << macro)};
  endfunction

  // Fault cases with their logs, derived from March C- in the model's tests. The elements are M0 any(w0),
  // M1 up(r0,w1), M2 up(r1,w0), M3 down(r0,w1), M4 down(r1,w0) and M5 any(r0), on bg0 (solid) and bg1
  // (checkerboard). Each failing read fails in one macro, so the fail count is the number of failing reads.
  // fill is set where the read that brings the log to 16 entries comes in one cycle with a dropped one. Here
  // no symbol reaches the buffer before the run but 0, so the lane bit of bist_transition that cannot fall is
  // still 0 at the start, and the model's first outcome applies.
  function automatic bit fault_case(input string name, output string faults, output logic [31:0] words[$],
                                    output int reads, output bit fill);
    words.delete();
    fill = 1'b0;
    case (name)
      // The decoder faults give 15 reads. With _overflow, slice 0 survivor X is coupled so that a falling
      // write at bit 4 of 0x40 sets bit 4 of 0xE0, which fails the r0 of M5 at 0xE0 on both backgrounds. On
      // bg1 that is the 17th read, the last of the run and alone in its cycle.
      "bist_decoder", "bist_decoder_overflow": begin
        bit overflow = name == "bist_decoder_overflow";
        faults = overflow ? "a:2:5:67:33,n:5:9:180:0,c:0:8:64:4:0:224:4:1" : "a:2:5:67:33,n:5:9:180:0";
        // bg0: M1, M2, M3, M4, M5
        words.push_back(log_entry(2, 5, 'h43, 0));
        words.push_back(log_entry(2, 5, 'h43, 0));
        words.push_back(log_entry(5, 9, 'hB4, 0));
        words.push_back(log_entry(2, 5, 'h21, 0));
        words.push_back(log_entry(5, 9, 'hB4, 0));
        words.push_back(log_entry(2, 5, 'h21, 0));
        if (overflow)
          words.push_back(log_entry(0, 8, 'hE0, 4));
        // bg1: M1, M2, M3, M4, M5
        words.push_back(log_entry(2, 5, 'h43, 0));
        words.push_back(log_entry(5, 9, 'hB4, 1));
        words.push_back(log_entry(2, 5, 'h43, 0));
        words.push_back(log_entry(5, 9, 'hB4, 0));
        words.push_back(log_entry(5, 9, 'hB4, 1));
        words.push_back(log_entry(2, 5, 'h21, 0));
        words.push_back(log_entry(5, 9, 'hB4, 0));
        words.push_back(log_entry(2, 5, 'h21, 0));
        words.push_back(log_entry(5, 9, 'hB4, 1));
        reads = words.size() + int'(overflow);
      end
      "bist_transition": begin
        faults = "t:3:8:200:13:1,t:4:2:90:41:0";
        // bg0: M2, M3, M4, M5
        words.push_back(log_entry(3, 8, 'hC8, 13));
        words.push_back(log_entry(4, 2, 'h5A, 41));
        words.push_back(log_entry(3, 8, 'hC8, 13));
        words.push_back(log_entry(4, 2, 'h5A, 41));
        // bg1: M1, M2, M3, M4, M5
        words.push_back(log_entry(3, 8, 'hC8, 13));
        words.push_back(log_entry(4, 2, 'h5A, 41));
        words.push_back(log_entry(3, 8, 'hC8, 13));
        words.push_back(log_entry(4, 2, 'h5A, 41));
        words.push_back(log_entry(3, 8, 'hC8, 13));
        reads = words.size();
      end
      // The coupling faults give 12 reads. With _pair, slices 4 and 5 (row 2) are coupled as slice 0 of
      // bist_decoder_overflow and fail the same r0 of M5 at 0xE0, on bg1 as entries 15 and 16: 16 reads.
      "bist_coupling", "bist_coupling_pair": begin
        bit pair = name == "bist_coupling_pair";
        faults = {"c:0:3:10:2:1:30:2:1,c:0:3:30:2:0:20:2:0,c:1:8:64:20:0:224:20:0,",
                  "c:6:7:17:3:1:49:3:0,c:6:7:49:3:1:33:3:0,c:7:9:240:6:0:144:7:0",
                  pair ? ",c:4:8:64:4:0:224:4:1,c:5:8:64:4:0:224:4:1" : ""};
        for (int background = 0; background < 2; background++) begin
          words.push_back(log_entry(0, 3, 'h1E, 2));      // M1
          words.push_back(log_entry(6, 7, 'h21, 3));      // M2
          words.push_back(log_entry(1, 8, 'hE0, 20));
          words.push_back(log_entry(7, 9, 'h90, 7));      // M4 on bg0, M3 on bg1
          words.push_back(log_entry(6, 7, 'h31, 3));      // M4
          words.push_back(log_entry(0, 3, 'h14, 2));
          if (pair) begin
            words.push_back(log_entry(4, 8, 'hE0, 4));    // M5
            words.push_back(log_entry(5, 8, 'hE0, 4));
          end
        end
        reads = words.size();
      end
      // Slice 1 survivor X: 0x64 reads 0, which fails the r1 of M2 and M4 on bg0 and all five reads on bg1.
      // Slices 4 and 5 survivor Y (row 2): bit 3 of 0x96 cannot rise and is 1 in the checkerboard, so the
      // pair fails the r1 of M2 and M4 on bg0 and the r0 of M1, M3 and M5 on bg1, always in one cycle.
      // 7 + 8 reads come before the pair's last cycle, which logs slice 4 as entry 16 and drops slice 5.
      "bist_pair_overflow": begin
        faults = "n:1:8:100:0,t:4:9:150:3:1,t:5:9:150:3:1";
        // bg0: M2, M4
        words.push_back(log_entry(1, 8, 'h64, 0));
        words.push_back(log_entry(4, 9, 'h96, 3));
        words.push_back(log_entry(5, 9, 'h96, 3));
        words.push_back(log_entry(4, 9, 'h96, 3));
        words.push_back(log_entry(5, 9, 'h96, 3));
        words.push_back(log_entry(1, 8, 'h64, 0));
        // bg1: M1, M2, M3, M4, M5
        words.push_back(log_entry(1, 8, 'h64, 1));
        words.push_back(log_entry(4, 9, 'h96, 3));
        words.push_back(log_entry(5, 9, 'h96, 3));
        words.push_back(log_entry(1, 8, 'h64, 0));
        words.push_back(log_entry(4, 9, 'h96, 3));
        words.push_back(log_entry(5, 9, 'h96, 3));
        words.push_back(log_entry(1, 8, 'h64, 1));
        words.push_back(log_entry(1, 8, 'h64, 0));
        words.push_back(log_entry(1, 8, 'h64, 1));
        words.push_back(log_entry(4, 9, 'h96, 3));
        reads = 17;
        fill = 1'b1;
      end
      // Slice 2 lane 4 at 0x28 and slice 3 survivor Y at 0xC8 read all ones, which fails the r0 of M1, M3 and
      // M5 on bg0 and all five reads on bg1. The 16th and last read, bg1 M5 at 0xC8, comes alone.
      "bist_full": begin
        faults = "n:2:4:40:1,n:3:9:200:1";
        // bg0: M1, M3, M5
        words.push_back(log_entry(2, 4, 'h28, 0));
        words.push_back(log_entry(3, 9, 'hC8, 0));
        words.push_back(log_entry(3, 9, 'hC8, 0));
        words.push_back(log_entry(2, 4, 'h28, 0));
        words.push_back(log_entry(2, 4, 'h28, 0));
        words.push_back(log_entry(3, 9, 'hC8, 0));
        // bg1: M1, M2, M3, M4, M5
        words.push_back(log_entry(2, 4, 'h28, 0));
        words.push_back(log_entry(3, 9, 'hC8, 0));
        words.push_back(log_entry(2, 4, 'h28, 1));
        words.push_back(log_entry(3, 9, 'hC8, 1));
        words.push_back(log_entry(3, 9, 'hC8, 0));
        words.push_back(log_entry(2, 4, 'h28, 0));
        words.push_back(log_entry(3, 9, 'hC8, 1));
        words.push_back(log_entry(2, 4, 'h28, 1));
        words.push_back(log_entry(2, 4, 'h28, 0));
        words.push_back(log_entry(3, 9, 'hC8, 0));
        reads = 16;
      end
      default: begin
        faults = "";
        return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  // Expected results of March C- over both backgrounds: the fail count, the failing reads, whether the read
  // that fills the log comes with a dropped one, and the log entries.
  function automatic void predict(output int fail_count, output int reads, output bit fill,
                                  output logic [31:0] log_words[$]);
    bit up[5] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1};
    bit polarity[5] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    fail_count = 0;
    reads = 0;
    fill = 1'b0;
    log_words.delete();
    for (int background = 0; background < 2; background++)
      for (int element = 0; element < 5; element++)
        for (int step = 0; step < 256; step++) begin
          int logged;
          bit dropped;
          logged = log_words.size();
          dropped = 1'b0;
          for (int s = 0; s < SLICES; s++) begin
            int address;
            logic [9:0] mask;
            int lowest_bit [10];
            int lowest;
            address = up[element] ? step : 255 - step;
            mask = '0;
            lowest = -1;
            foreach (lowest_bit[m])
              lowest_bit[m] = 64;
            foreach (fault_slice[f])
              for (int m = 0; m < 10; m++) begin
                int depth;
                int width;
                int expected;
                depth = (m < 8) ? 128 : 256;
                width = (m < 8) ? 64 : 32;
                if (fault_slice[f] != s || (fault_macro[f] != 10 && fault_macro[f] != m))
                  continue;
                if (address >= depth || fault_bit[f] >= width)
                  continue;
                expected = ((background == 1) ? (fault_bit[f] + address) % 2 : 0) ^ polarity[element];
                if (expected != fault_value[f]) begin
                  mask[m] = 1'b1;
                  if (fault_bit[f] < lowest_bit[m])
                    lowest_bit[m] = fault_bit[f];
                end
              end
            for (int m = 9; m >= 0; m--)
              if (mask[m])
                lowest = m;
            if (mask != '0) begin
              reads++;
              fail_count += $countones(mask);
              if (log_words.size() < LOG_ENTRIES)
                log_words.push_back({1'b1, 3'(s), 4'(lowest), 8'(address), 6'(lowest_bit[lowest]), mask});
              else
                dropped = 1'b1;
            end
          end
          if (logged < LOG_ENTRIES && log_words.size() == LOG_ENTRIES && dropped)
            fill = 1'b1;
        end
    if (fail_count > 16'hFFFF)
      fail_count = 16'hFFFF;
  endfunction

  function automatic string entry_text(input logic [31:0] word);
    return $sformatf("valid %b slice %0d macro %0d address %0d bit %0d mask %03h", word[31], word[30:28],
                     word[27:24], word[23:16], word[15:10], word[9:0]);
  endfunction

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] expected_status;
    logic [31:0] log_words[$];
    logic [31:0] previous;
    int fail_count;
    int reads;
    bit fill;
    longint start_cycle;
    longint cycles;
    string test;
    string faults;

    read_faults();
    if ($value$plusargs("test=%s", test)) begin
      if (!fault_case(test, faults, log_words, reads, fill))
        $fatal(1, "bist: no fault case %s", test);
      if (fault_text != faults)
        fail($sformatf("%s is derived for +sram_fault=%s, the run has '%s'", test, faults, fault_text));
      fail_count = reads;
    end else begin
      if (other_faults > 0)
        $fatal(1, "bist: the fault kinds other than stuck read bits need +test=NAME of their fault case");
      predict(fail_count, reads, fill, log_words);
    end
    expected_status = {16'(fail_count), 3'b000, 5'(log_words.size()), 4'b0000, reads > LOG_ENTRIES, 1'b0,
                       fail_count != 0, 1'b1};

    // Both resets fall after time 0, so the reset synchronizers see an edge.
    #(RESET_FALL);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (CORE_READY_HCLK) @(posedge hclk);

    access(1'b0, ADDR_ID, 32'h0, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID read as %h, expected %h", data, ID_VALUE));

    // start and poll
    // No read fails before the first element has written all 256 addresses, so the first status read shows
    // the run alone. Later reads see log_overflow only with a full log, and never falling; where the read that
    // fills the log comes with a dropped one, no read shows a full log without it.
    access(1'b1, ADDR_BIST_CTRL, 32'h1, data);
    start_cycle = core_cycle;
    access(1'b0, ADDR_BIST_STATUS, 32'h0, status);
    if (core_cycle - start_cycle >= FIRST_REPORT_CYCLES)
      fail($sformatf("first BIST_STATUS read %0d core cycles after the start, too late", core_cycle - start_cycle));
    else if (status !== 32'h0000_0004)
      fail($sformatf("BIST_STATUS %h right after the start, expected 00000004", status));
    while (status[0] !== 1'b1) begin
      if (core_cycle - start_cycle > BIST_WAIT_LIMIT)
        $fatal(1, "bist: not done after %0d core cycles, BIST_STATUS %h", BIST_WAIT_LIMIT, status);
      previous = status;
      access(1'b0, ADDR_BIST_STATUS, 32'h0, status);
      if (status[3] && status[12:8] != 5'(LOG_ENTRIES))
        fail($sformatf("BIST_STATUS %h: log_overflow with %0d log entries", status, status[12:8]));
      if (status[31:16] < previous[31:16] || status[12:8] < previous[12:8] || (previous[3] && !status[3]))
        fail($sformatf("BIST_STATUS %h after %h: a count or log_overflow went back", status, previous));
      if (fill && status[12:8] == 5'(LOG_ENTRIES) && !status[3])
        fail($sformatf("BIST_STATUS %h: full log without log_overflow", status));
    end
    cycles = core_cycle - start_cycle;
    $display("bist: done after %0d core cycles (limit %0d), BIST_STATUS %h", cycles, BIST_LIMIT, status);
    if (cycles > BIST_LIMIT)
      fail($sformatf("run took %0d core cycles, more than the %0d allowed", cycles, BIST_LIMIT));

    // status and log
    if (status !== expected_status)
      fail($sformatf("BIST_STATUS %h, expected %h", status, expected_status));
    for (int i = 0; i < LOG_ENTRIES; i++) begin
      logic [31:0] expected;
      expected = (i < log_words.size()) ? log_words[i] : 32'h0;
      access(1'b0, ADDR_BIST_LOG + 12'(4 * i), 32'h0, data);
      if (i == 0 && data[31])
        $display("bist: first log entry %s", entry_text(data));
      else if (data[31] && test != "")
        $display("bist: log entry %0d %s", i, entry_text(data));
      if (data !== expected)
        fail($sformatf("BIST_LOG[%0d] %h (%s), expected %h (%s)", i, data, entry_text(data), expected,
                       entry_text(expected)));
    end

    // The results survive a fabric reset alone and are cleared by a core reset.
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    @(posedge hclk);
    access(1'b0, ADDR_BIST_STATUS, 32'h0, data);
    if (data !== status)
      fail($sformatf("BIST_STATUS %h after a fabric reset, expected %h", data, status));
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (CORE_READY_HCLK) @(posedge hclk);
    access(1'b0, ADDR_BIST_STATUS, 32'h0, data);
    if (data !== 32'h0)
      fail($sformatf("BIST_STATUS %h after a core reset, expected 0", data));

    // verdict
    if (failures == 0) begin
      $display("PASS: %s, %0d core cycles, fail %b, %0d log entries, log_overflow %b, fail count %0d, %0d %s %0d %s",
               (test != "") ? test : "bist", cycles, status[1], status[12:8], status[3], status[31:16],
               fault_slice.size(), "stuck bits and", other_faults, "other faults injected");
      $finish;
    end else begin
      $display("FAIL: %s, %0d failures", (test != "") ? test : "bist", failures);
      $fatal(1, "bist failed");
    end
  end

endmodule
