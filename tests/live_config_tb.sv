// Top-level testbench that plays a reference-model case with configuration writes during the traffic
`timescale 1ns/1ps

module csc_live_config_tb;

  localparam int IN_BITS = 2244;
  localparam int OUT_BITS = 2128;
  localparam int ENGINES = 8;
  localparam int PAUSE_BIT = 2243;
  localparam int RST_BIT = 2240;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.37;
  localparam real HCLK_DRIVE = 0.2;
  localparam real HCLK_LEAD = 0.1;

  localparam int RESET_LINES = 16;
  localparam int PREROLL_HCLK = 10;
  localparam int CORE_READY_HCLK = 24;
  localparam int ACCESS_LIMIT = 200;
  localparam int LAND_LINES = 20;
  localparam int IDLE_BEFORE = 4;
  localparam int IDLE_AFTER = 36;
  localparam int REPORT_LIMIT = 10;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [11:0] ADDR_SLIPS = 12'h100;
  localparam logic [31:0] END_WORD = 32'hFFFF_FFFF;

  // output word fields, MSB first
  localparam string FIELD_NAME[6] = '{"fec_valid", "fec_lag", "fec_slip", "cpr_fb_slip", "cpr_fb_quad", "fec_sym"};
  localparam int FIELD_LSB[6] = '{2120, 2112, 2096, 2080, 2048, 0};
  localparam int FIELD_WIDTH[6] = '{1, 1, 2, 2, 4, 256};

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] cpr_valid = '0;
  logic [7:0] cpr_sync = '0;
  logic [15:0] cpr_corr = '0;
  logic [2047:0] cpr_sym = '0;
  logic [159:0] cpr_phase = '0;
  wire [15:0] cpr_fb_slip;
  wire [31:0] cpr_fb_quad;
  wire [7:0] fec_valid;
  wire [7:0] fec_lag;
  wire [2047:0] fec_sym;
  wire [15:0] fec_slip;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic [63:0] scan_in = '0;
  wire [63:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  csc_top dut (.*);

  // run state
  real clk_period = 1.0;
  string case_name;
  string case_dir = "tests/cases";
  int errors = 0;
  int mismatches = 0;
  int shown = 0;
  int checks = 0;
  bit finished = 1'b0;
  longint core_cycle = 0;
  longint cycle_limit = 200000;
  int line_index = -1;
  bit playback_done = 1'b0;

  // case vectors
  logic [IN_BITS-1:0] in_lines[$];
  logic [OUT_BITS-1:0] out_lines[$];
  logic [OUT_BITS-1:0] out_care[$];
  logic [31:0] reg_words[$];
  logic [31:0] live_words[$];
  logic [31:0] counts_expected[$];
  int reset_end_line;
  int first_valid_line;

  // slave outputs just before each hclk edge
  logic sampled_hreadyout;
  logic sampled_hresp;
  logic [31:0] sampled_hrdata;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(HCLK_OFFSET - HCLK_LEAD);
    forever begin
      sampled_hreadyout = ahb_hreadyout;
      sampled_hresp = ahb_hresp;
      sampled_hrdata = ahb_hrdata;
      #(HCLK_PERIOD);
    end
  end

  // watchdog
  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > cycle_limit)
      fatal($sformatf("watchdog expired at core cycle %0d (line %0d)", core_cycle, line_index));
  end

  // results
  task automatic fail(input string message);
    if (finished)
      return;
    $display("ERROR: %s", message);
    errors++;
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (shown == REPORT_LIMIT)
      $display("NOTE: mismatch lines stop at %0d, the summary counts them all", REPORT_LIMIT);
    $display("SUMMARY test %s: %0d checks, %0d mismatches, %0d errors", case_name, checks, mismatches, errors);
    if (errors == 0 && mismatches == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Stops the run. The caller is parked so that it cannot act after the summary.
  task automatic fatal(input string message);
    fail(message);
    finish_run();
    forever
      #(clk_period);
  endtask

  function automatic string register_name(input logic [31:0] address);
    case (address)
      32'h010: return "PENALTY";
      32'h014: return "SEED";
      32'h018: return "LAG";
      default: return $sformatf("register %03h", address);
    endcase
  endfunction

  // vector files
  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9")
      return character - "0";
    if (character >= "a" && character <= "f")
      return character - "a" + 10;
    if (character >= "A" && character <= "F")
      return character - "A" + 10;
    if (character == "x" || character == "X")
      return 16;
    return -1;
  endfunction

  function automatic string stripped(input string text);
    int last = text.len() - 1;
    while (last >= 0 && text[last] inside {"\n", "\r", " ", "\t"})
      last--;
    return (last < 0) ? "" : text.substr(0, last);
  endfunction

  function automatic string path_of(input string suffix);
    return {case_dir, "/", case_name, suffix};
  endfunction

  // One word of bits/4 hex digits a line, MSB first. An x digit clears its four bits in care.
  task automatic read_vectors(input string suffix, input int bits, input bit allow_x,
                              ref logic [IN_BITS-1:0] values[$], ref logic [IN_BITS-1:0] cares[$]);
    int file = $fopen(path_of(suffix), "r");
    int number = 0;
    string text;
    logic [IN_BITS-1:0] value;
    logic [IN_BITS-1:0] care;

    if (file == 0)
      fatal($sformatf("cannot open %s", path_of(suffix)));
    while ($fgets(text, file) > 0) begin
      number++;
      text = stripped(text);
      if (text.len() == 0)
        continue;
      if (text.len() != bits / 4)
        fatal($sformatf("%s line %0d: %0d digits, expected %0d", path_of(suffix), number, text.len(), bits / 4));
      value = '0;
      care = '0;
      for (int k = 0; k < bits / 4; k++) begin
        int digit = hex_value(text[k]);
        int nibble = bits / 4 - 1 - k;
        if (digit < 0 || (digit == 16 && !allow_x))
          fatal($sformatf("%s line %0d: bad digit '%s'", path_of(suffix), number, text.substr(k, k)));
        if (digit < 16) begin
          value[4 * nibble +: 4] = digit[3:0];
          care[4 * nibble +: 4] = 4'hF;
        end
      end
      values.push_back(value);
      cares.push_back(care);
    end
    $fclose(file);
    if (values.size() == 0)
      fatal($sformatf("%s holds no vectors", path_of(suffix)));
  endtask

  // Lines of `fields` words of 8 hex digits. With `terminated` the list ends at a line of all ones, which
  // must be present.
  task automatic read_words(input string suffix, input int fields, input bit terminated, ref logic [31:0] words[$]);
    int file = $fopen(path_of(suffix), "r");
    int number = 0;
    bit ended = 1'b0;
    string text;
    logic [31:0] line_words[$];

    if (file == 0)
      fatal($sformatf("cannot open %s", path_of(suffix)));
    while (!ended && $fgets(text, file) > 0) begin
      int position = 0;
      number++;
      text = stripped(text);
      line_words.delete();
      while (position < text.len()) begin
        logic [31:0] word = '0;
        int digits = 0;
        if (text[position] inside {" ", "\t"}) begin
          position++;
          continue;
        end
        while (position < text.len() && !(text[position] inside {" ", "\t"})) begin
          int digit = hex_value(text[position]);
          if (digit < 0 || digit == 16)
            fatal($sformatf("%s line %0d: bad digit '%s'", path_of(suffix), number, text.substr(position, position)));
          word = {word[27:0], digit[3:0]};
          digits++;
          position++;
        end
        if (digits != 8)
          fatal($sformatf("%s line %0d: a word of %0d digits, expected 8", path_of(suffix), number, digits));
        line_words.push_back(word);
      end
      if (line_words.size() == 0)
        continue;
      if (line_words.size() != fields)
        fatal($sformatf("%s line %0d: %0d words, expected %0d", path_of(suffix), number, line_words.size(),
                        fields));
      ended = terminated && line_words.and() == END_WORD;
      if (!ended)
        foreach (line_words[i])
          words.push_back(line_words[i]);
    end
    $fclose(file);
    if (terminated && !ended)
      fatal($sformatf("%s has no terminating line", path_of(suffix)));
  endtask

  task automatic load_case();
    logic [IN_BITS-1:0] values[$];
    logic [IN_BITS-1:0] cares[$];
    int previous_line = -1;

    read_vectors(".in.hex", IN_BITS, 1'b0, values, cares);
    foreach (values[i])
      in_lines.push_back(values[i]);
    values.delete();
    cares.delete();
    read_vectors(".out.hex", OUT_BITS, 1'b1, values, cares);
    foreach (values[i]) begin
      out_lines.push_back(values[i][OUT_BITS-1:0]);
      out_care.push_back(cares[i][OUT_BITS-1:0]);
    end
    if (out_lines.size() != in_lines.size())
      fatal($sformatf("%0d output lines against %0d input lines", out_lines.size(), in_lines.size()));
    read_words(".reg.hex", 2, 1'b1, reg_words);
    read_words(".live.hex", 3, 1'b1, live_words);
    read_words(".cnt.hex", 1, 1'b0, counts_expected);
    if (counts_expected.size() != 3 * ENGINES)
      fatal($sformatf("%s holds %0d counters, expected %0d", path_of(".cnt.hex"), counts_expected.size(),
                      3 * ENGINES));
    foreach (reg_words[i])
      if (i % 2 == 0 && (reg_words[i] > 32'hFFF || reg_words[i][1:0] != 2'b00))
        fatal($sformatf("%s: address %h is not a word of the register map", path_of(".reg.hex"), reg_words[i]));

    // landmarks: end of the first reset and start of traffic
    reset_end_line = -1;
    first_valid_line = -1;
    foreach (in_lines[i]) begin
      if (in_lines[i][PAUSE_BIT] || in_lines[i][2242:2241] != 2'b00)
        fatal($sformatf("line %0d: pause or padding bits set, which this bench does not play", i));
      if (reset_end_line < 0 && in_lines[i][RST_BIT])
        reset_end_line = i;
      if (reset_end_line >= 0 && first_valid_line < 0 && in_lines[i][2239:2232] != 8'h00)
        first_valid_line = i;
    end
    if (reset_end_line < RESET_LINES)
      fatal($sformatf("rst_n must be low on the first %0d lines and rise later", RESET_LINES));

    // live writes: in line order, after the reset, with lines L-4 to L+35 free of CPR traffic and reset
    for (int w = 0; w < live_words.size(); w += 3) begin
      int line = live_words[w];
      if (live_words[w] >= in_lines.size() || line <= reset_end_line || line < previous_line)
        fatal($sformatf("live write at line %0d: not in order, or outside lines %0d to %0d", live_words[w],
                        reset_end_line + 1, in_lines.size() - 1));
      if (live_words[w + 1] > 32'hFFF || live_words[w + 1][1:0] != 2'b00)
        fatal($sformatf("live write at line %0d: address %h is not a word of the register map", line,
                        live_words[w + 1]));
      if (line + IDLE_AFTER > in_lines.size())
        fatal($sformatf("live write at line %0d: the case ends before line %0d", line, line + IDLE_AFTER - 1));
      for (int i = line - IDLE_BEFORE; i < line + IDLE_AFTER; i++)
        if (in_lines[i][2239:2232] != 8'h00 || !in_lines[i][RST_BIT])
          fatal($sformatf("live write at line %0d: cpr_valid %02h, rst_n %b on line %0d, inside the gap", line,
                          in_lines[i][2239:2232], in_lines[i][RST_BIT], i));
      previous_line = line;
    end

    cycle_limit = core_cycle + in_lines.size() + 5000;
    $display("NOTE: case %s: %0d lines, %0d configuration writes, %0d live writes", case_name, in_lines.size(),
             reg_words.size() / 2, live_words.size() / 3);
  endtask

  // playback and comparison
  task automatic apply_line(input logic [IN_BITS-1:0] line);
    rst_n = line[RST_BIT];
    cpr_valid = line[2239:2232];
    cpr_sync = line[2231:2224];
    cpr_corr = line[2223:2208];
    cpr_phase = line[2207:2048];
    cpr_sym = line[2047:0];
  endtask

  task automatic report(input string text);
    if (shown < REPORT_LIMIT)
      $display("MISMATCH %s", text);
    shown += (shown < REPORT_LIMIT);
  endtask

  task automatic compare(input int line);
    logic [OUT_BITS-1:0] got = {fec_valid, fec_lag, fec_slip, cpr_fb_slip, cpr_fb_quad, fec_sym};
    logic [OUT_BITS-1:0] wrong = (got ^ out_lines[line]) & out_care[line];

    checks++;
    if (wrong === '0)
      return;
    for (int e = 0; e < ENGINES; e++)
      for (int f = 0; f < 6; f++) begin
        int lsb = FIELD_LSB[f] + FIELD_WIDTH[f] * e;
        logic [255:0] field_mask = (256'(1) << FIELD_WIDTH[f]) - 1;
        if ((256'(wrong >> lsb) & field_mask) === '0)
          continue;
        mismatches++;
        if (FIELD_WIDTH[f] < 256)
          report($sformatf("cycle %0d engine %0d %s: got %h expected %h", line, e, FIELD_NAME[f],
                           4'(got >> lsb) & 4'(field_mask), 4'(out_lines[line] >> lsb) & 4'(field_mask)));
        else
          for (int lane = 0; lane < 8; lane++)
            if (wrong[lsb + 32 * lane +: 32] !== '0)
              report($sformatf("cycle %0d engine %0d fec_sym lane %0d: got %h expected %h care %h", line, e, lane,
                               got[lsb + 32 * lane +: 32], out_lines[line][lsb + 32 * lane +: 32],
                               out_care[line][lsb + 32 * lane +: 32]));
      end
  endtask

  // Outputs are judged once the vectors' own reset has lasted its 16 cycles, as the pre-roll is not in them.
  task automatic playback();
    foreach (in_lines[i]) begin
      @(posedge clk);
      #(0.2 * clk_period);
      apply_line(in_lines[i]);
      line_index = i;
      #(0.7 * clk_period);
      if (i >= RESET_LINES)
        compare(i);
    end

    // drain with idle inputs
    @(posedge clk);
    #(0.2 * clk_period);
    cpr_valid = '0;
    cpr_sync = '0;
    cpr_corr = '0;
    playback_done = 1'b1;
  endtask

  // AHB-Lite master, single word transfers
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input string what, output logic [31:0] rdata, output bit error,
                              input bit at_once = 1'b0);
    int cycles = 0;

    // address phase, taken at the next hclk edge where at_once is set, else at the one after
    if (!at_once) begin
      @(posedge hclk);
      #(HCLK_DRIVE);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do begin
      @(posedge hclk);
      if (++cycles > ACCESS_LIMIT)
        fatal($sformatf("%s: address phase not taken within %0d hclk cycles (line %0d)", what, ACCESS_LIMIT,
                        line_index));
    end while (sampled_hreadyout !== 1'b1);
    #(HCLK_DRIVE);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : '0;

    // data phase
    do begin
      @(posedge hclk);
      if (++cycles > ACCESS_LIMIT)
        fatal($sformatf("%s: no response within %0d hclk cycles (line %0d)", what, ACCESS_LIMIT, line_index));
    end while (sampled_hreadyout !== 1'b1);
    error = (sampled_hresp !== 1'b0);
    rdata = sampled_hrdata;
  endtask

  // Configuration before traffic. A case without writes has nothing that could land late, so it is not held
  // to the traffic start, which some cases put before the slave is ready.
  task automatic configure();
    logic [31:0] ignored;
    bit error;

    if (reg_words.size() == 0)
      return;
    wait (line_index >= reset_end_line);
    repeat (CORE_READY_HCLK)
      @(posedge hclk);
    for (int w = 0; w < reg_words.size(); w += 2) begin
      string what = $sformatf("configuration write %s <= %h", register_name(reg_words[w]), reg_words[w + 1]);
      ahb_transfer(1'b1, reg_words[w][11:0], reg_words[w + 1], what, ignored, error);
      checks++;
      if (error)
        fail({what, " got ERROR"});
    end
    checks++;
    if (first_valid_line >= 0 && line_index >= first_valid_line)
      fail($sformatf("configuration writes ended at line %0d, after traffic began at line %0d", line_index,
                     first_valid_line));
  endtask

  // The address phase of a live write is driven as its line is applied, so the slave takes it at the first
  // hclk edge after the line. At the 1.0 ns period, lines are applied at least 0.17 ns away from an hclk edge. A
  // write whose line has passed behind an earlier write starts at the next hclk edge instead. Every write must
  // end OKAY by line L+20.
  task automatic live_writes();
    logic [31:0] ignored;
    bit error;

    for (int w = 0; w < live_words.size(); w += 3) begin
      int line = live_words[w];
      string what = $sformatf("live write %0d (%s <= %h at line %0d)", w / 3, register_name(live_words[w + 1]),
                              live_words[w + 2], line);
      bit late = line_index >= line;
      if (late)
        $display("NOTE: %s starts late, at line %0d, behind the previous write", what, line_index);
      wait (line_index >= line);
      ahb_transfer(1'b1, live_words[w + 1][11:0], live_words[w + 2], what, ignored, error, !late);
      checks++;
      if (error)
        fail({what, " ended with ERROR, so it did not land inside the gap"});
      else if (line_index > line + LAND_LINES)
        fail($sformatf("%s ended at line %0d, after line %0d, so it did not land inside the gap", what,
                       line_index, line + LAND_LINES));
      else
        $display("NOTE: %s ended OKAY at line %0d", what, line_index);
    end
  endtask

  // SLIPS_X, SLIPS_Y and LAGS of every slice once the traffic has drained
  task automatic read_counters();
    logic [31:0] data;
    bit error;

    for (int i = 0; i < 3 * ENGINES; i++) begin
      string what = $sformatf("%s[%0d]", (i % 3 == 0) ? "SLIPS_X" : (i % 3 == 1) ? "SLIPS_Y" : "LAGS", i / 3);
      ahb_transfer(1'b0, ADDR_SLIPS + 12'(16 * (i / 3) + 4 * (i % 3)), '0, {"read of ", what}, data, error);
      checks++;
      if (error)
        fail({"read of ", what, " got ERROR"});
      else if (data !== counts_expected[i]) begin
        mismatches++;
        report($sformatf("counter %s engine %0d: got %h expected %h", what, i / 3, data, counts_expected[i]));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", case_name))
      fatal("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_dir));
    load_case();

    // both resets asserted with line 0 on the inputs, then the fabric reset released
    apply_line(in_lines[0]);
    repeat (PREROLL_HCLK)
      @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;

    fork
      playback();
      begin
        configure();
        live_writes();
        wait (playback_done);
        read_counters();
      end
    join
    finish_run();
  end

endmodule
