// Self-checking top-level testbench of the cycle-slip corrector
`timescale 1ns/1ps

module csc_top_tb;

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
  localparam int PAUSE_TAIL = 400;
  localparam int BIST_LIMIT = 6000;
  localparam int BIST_WAIT_LIMIT = 20000;
  localparam int LATENCY_LIMIT = 272;
  localparam int REPORT_LIMIT = 10;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PENALTY = 12'h010;
  localparam logic [11:0] ADDR_SEED = 12'h014;
  localparam logic [11:0] ADDR_LAG = 12'h018;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h020;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h024;
  localparam logic [11:0] ADDR_BIST_LOG = 12'h040;
  localparam logic [11:0] ADDR_SLIPS = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4353_4301;
  localparam logic [31:0] PENALTY_RESET = 32'h00C8_0064;
  localparam logic [31:0] SEED_RESET = 32'h0000_557F;
  localparam logic [31:0] LAG_RESET = 32'h0304_0200;
  localparam logic [31:0] PENALTY_MASK = 32'h03FF_03FF;
  localparam logic [31:0] SEED_MASK = 32'h0000_7F7F;
  localparam logic [31:0] LAG_MASK = 32'h0307_FFFF;

  // output word fields
  localparam int SYM_LSB = 0;
  localparam int QUAD_LSB = 2048;
  localparam int FB_SLIP_LSB = 2080;
  localparam int SLIP_LSB = 2096;
  localparam int LAG_LSB = 2112;
  localparam int VALID_LSB = 2120;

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

  csc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cpr_valid(cpr_valid),
    .cpr_sync(cpr_sync),
    .cpr_corr(cpr_corr),
    .cpr_sym(cpr_sym),
    .cpr_phase(cpr_phase),
    .cpr_fb_slip(cpr_fb_slip),
    .cpr_fb_quad(cpr_fb_quad),
    .fec_valid(fec_valid),
    .fec_lag(fec_lag),
    .fec_sym(fec_sym),
    .fec_slip(fec_slip),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // run state
  real clk_period = 1.0;
  int errors = 0;
  bit finished = 1'b0;
  int mismatches = 0;
  int checks = 0;
  longint core_cycle = 0;
  longint cycle_limit = 200000;
  string test_name;
  string case_dir = "tests/cases";

  // vectors of the current case
  logic [IN_BITS-1:0] in_lines[$];
  logic [OUT_BITS-1:0] out_lines[$];
  logic [OUT_BITS-1:0] out_care[$];
  logic [31:0] reg_addr[$];
  logic [31:0] reg_data[$];
  logic [31:0] counts_expected[$];

  // vector landmarks
  int reset_end_line;
  int first_valid_line;
  int last_valid_line;
  int core_fall_line;
  int core_rise_line;
  int pause_count;

  // playback state
  int line_index = -1;
  bit playback_done = 1'b0;
  bit pause_requested = 1'b0;
  bit pause_finished = 1'b0;
  bit in_pause = 1'b0;

  // configuration as last written
  logic [31:0] shadow_penalty;
  logic [31:0] shadow_seed;
  logic [31:0] shadow_lag;

  // injected SRAM faults, every kind in slice and macro, and the bit and value of stuck read bits
  bit fault_given = 1'b0;
  string fault_text = "";
  int fault_slice[$];
  int fault_macro[$];
  bit fault_stuck[$];
  int fault_bit[$];
  int fault_value[$];
  logic [OUT_BITS-1:0] fault_care;

  // workload figures
  bit measure = 1'b0;
  int first_sync[ENGINES];
  int first_output[ENGINES];
  int first_fec_line;
  int last_fec_line;
  longint fec_symbols;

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

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  // watchdog
  always @(posedge clk)
    if (core_cycle > cycle_limit) begin
      $display("ERROR: watchdog expired at core cycle %0d (line %0d)", core_cycle, line_index);
      errors++;
      finish_run();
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
    $display("SUMMARY test %s: %0d checks, %0d output mismatches, %0d errors", test_name, checks, mismatches,
             errors);
    if (errors == 0 && mismatches == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // The calling process must not run on once the run is over.
  task automatic fatal(input string message);
    fail(message);
    finish_run();
    forever
      #(clk_period);
  endtask

  // vector files
  function automatic int hex_digit(input byte character);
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

  function automatic string trimmed(input string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == "\n" || text[last] == "\r" || text[last] == " " || text[last] == "\t"))
      last--;
    if (last < first)
      return "";
    return text.substr(first, last);
  endfunction

  // Reads one hex word a line, MSB first. A digit 'x' clears its four bits in care.
  task automatic read_words(input string path, input int bits, input bit allow_x,
                            ref logic [IN_BITS-1:0] values[$], ref logic [IN_BITS-1:0] cares[$]);
    int file;
    int number = 0;
    int digits = bits / 4;
    string line;
    string text;
    logic [IN_BITS-1:0] value;
    logic [IN_BITS-1:0] care;

    values.delete();
    cares.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      number++;
      text = trimmed(line);
      if (text.len() == 0)
        continue;
      if (text.len() != digits) begin
        fatal($sformatf("%s line %0d: %0d digits, expected %0d", path, number, text.len(), digits));
        return;
      end
      value = '0;
      care = '0;
      for (int k = 0; k < digits; k++) begin
        int digit = hex_digit(text[k]);
        int position = digits - 1 - k;
        if (digit < 0 || (digit == 16 && !allow_x)) begin
          fatal($sformatf("%s line %0d: bad digit '%s'", path, number, text.substr(k, k)));
          return;
        end
        if (digit < 16) begin
          value[4 * position +: 4] = digit[3:0];
          care[4 * position +: 4] = 4'hF;
        end
      end
      values.push_back(value);
      cares.push_back(care);
    end
    $fclose(file);
    if (values.size() == 0) begin
      fatal($sformatf("%s holds no vectors", path));
      return;
    end
  endtask

  task automatic load_case(input string name);
    logic [IN_BITS-1:0] values[$];
    logic [IN_BITS-1:0] cares[$];
    string path;
    string line;
    string text;
    int file;
    int number;
    logic [31:0] first;
    logic [31:0] second;
    bit terminated;

    path = {case_dir, "/", name, ".in.hex"};
    read_words(path, IN_BITS, 1'b0, values, cares);
    in_lines.delete();
    foreach (values[i])
      in_lines.push_back(values[i]);

    path = {case_dir, "/", name, ".out.hex"};
    read_words(path, OUT_BITS, 1'b1, values, cares);
    out_lines.delete();
    out_care.delete();
    foreach (values[i]) begin
      out_lines.push_back(values[i][OUT_BITS-1:0]);
      out_care.push_back(cares[i][OUT_BITS-1:0]);
    end
    if (out_lines.size() != in_lines.size()) begin
      fatal($sformatf("%s: %0d output lines against %0d input lines", name, out_lines.size(), in_lines.size()));
      return;
    end

    // configuration writes
    path = {case_dir, "/", name, ".reg.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("cannot open %s", path));
      return;
    end
    reg_addr.delete();
    reg_data.delete();
    number = 0;
    terminated = 1'b0;
    while (!terminated && $fgets(line, file) > 0) begin
      number++;
      text = trimmed(line);
      if (text.len() == 0)
        continue;
      if ($sscanf(text, "%h %h", first, second) != 2) begin
        fatal($sformatf("%s line %0d cannot be read", path, number));
        return;
      end
      if (first === 32'hFFFF_FFFF && second === 32'hFFFF_FFFF)
        terminated = 1'b1;
      else if (first > 32'hFFF || first[1:0] != 2'b00) begin
        fatal($sformatf("%s line %0d: address %h is not a word of the register map", path, number, first));
        return;
      end
      else begin
        reg_addr.push_back(first);
        reg_data.push_back(second);
      end
    end
    $fclose(file);
    if (!terminated) begin
      fatal($sformatf("%s has no terminating line", path));
      return;
    end

    // counters
    path = {case_dir, "/", name, ".cnt.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("cannot open %s", path));
      return;
    end
    counts_expected.delete();
    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      text = trimmed(line);
      if (text.len() == 0)
        continue;
      if ($sscanf(text, "%h", first) != 1) begin
        fatal($sformatf("%s line %0d cannot be read", path, number));
        return;
      end
      counts_expected.push_back(first);
    end
    $fclose(file);
    if (counts_expected.size() != 3 * ENGINES) begin
      fatal($sformatf("%s holds %0d counters, expected %0d", path, counts_expected.size(), 3 * ENGINES));
      return;
    end

    $display("NOTE: case %s: %0d lines, %0d configuration writes", name, in_lines.size(), reg_addr.size());
  endtask

  // Finds the reset, traffic and pause lines that the procedures key on.
  task automatic find_landmarks(input string name);
    reset_end_line = -1;
    first_valid_line = -1;
    last_valid_line = -1;
    core_fall_line = -1;
    core_rise_line = -1;
    pause_count = 0;
    foreach (in_lines[i]) begin
      logic [IN_BITS-1:0] line = in_lines[i];
      if (line[2242:2241] != 2'b00) begin
        fatal($sformatf("%s line %0d: padding bits set", name, i));
        return;
      end
      if (line[PAUSE_BIT])
        pause_count++;
      if (reset_end_line < 0) begin
        if (line[RST_BIT])
          reset_end_line = i;
      end
      else begin
        if (line[2239:2232] != 8'h00) begin
          if (first_valid_line < 0)
            first_valid_line = i;
          last_valid_line = i;
        end
        if (core_fall_line < 0 && !line[RST_BIT])
          core_fall_line = i;
        if (core_fall_line >= 0 && core_rise_line < 0 && line[RST_BIT])
          core_rise_line = i;
      end
    end
    if (reset_end_line < RESET_LINES) begin
      fatal($sformatf("%s: rst_n must be low on the first %0d lines and rise later", name, RESET_LINES));
      return;
    end
  endtask

  // playback
  task automatic apply_line(input logic [IN_BITS-1:0] line);
    rst_n = line[RST_BIT];
    cpr_valid = line[2239:2232];
    cpr_sync = line[2231:2224];
    cpr_corr = line[2223:2208];
    cpr_phase = line[2207:2048];
    cpr_sym = line[2047:0];
  endtask

  function automatic string field_name(input int lsb);
    case (lsb)
      SYM_LSB: return "fec_sym";
      QUAD_LSB: return "cpr_fb_quad";
      FB_SLIP_LSB: return "cpr_fb_slip";
      SLIP_LSB: return "fec_slip";
      LAG_LSB: return "fec_lag";
      default: return "fec_valid";
    endcase
  endfunction

  task automatic report_mismatch(input int line, input logic [OUT_BITS-1:0] got, input logic [OUT_BITS-1:0] expected,
                                 input logic [OUT_BITS-1:0] care);
    int lsbs[6] = '{VALID_LSB, LAG_LSB, SLIP_LSB, FB_SLIP_LSB, QUAD_LSB, SYM_LSB};
    int widths[6] = '{1, 1, 2, 2, 4, 256};
    string where = in_pause ? " (paused)" : "";

    for (int e = 0; e < ENGINES; e++)
      for (int f = 0; f < 6; f++) begin
        logic [255:0] got_field = '0;
        logic [255:0] expected_field = '0;
        logic [255:0] care_field = '0;
        for (int b = 0; b < widths[f]; b++) begin
          got_field[b] = got[lsbs[f] + widths[f] * e + b];
          expected_field[b] = expected[lsbs[f] + widths[f] * e + b];
          care_field[b] = care[lsbs[f] + widths[f] * e + b];
        end
        if (((got_field ^ expected_field) & care_field) !== '0) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            if (widths[f] == 256) begin
              for (int l = 0; l < 8; l++)
                if (((got_field[32*l +: 32] ^ expected_field[32*l +: 32]) & care_field[32*l +: 32]) !== '0)
                  $display("MISMATCH cycle %0d%s engine %0d fec_sym lane %0d: got %h expected %h care %h", line,
                           where, e, l, got_field[32*l +: 32], expected_field[32*l +: 32], care_field[32*l +: 32]);
            end
            else
              $display("MISMATCH cycle %0d%s engine %0d %s: got %h expected %h", line, where, e,
                       field_name(lsbs[f]), got_field[3:0], expected_field[3:0]);
          end
        end
      end
  endtask

  task automatic check_outputs(input int line);
    logic [OUT_BITS-1:0] got;
    logic [OUT_BITS-1:0] care;

    got = {fec_valid, fec_lag, fec_slip, cpr_fb_slip, cpr_fb_quad, fec_sym};
    care = out_care[line] & fault_care;

    // The pre-roll before line 0 is not part of the vectors, so outputs are judged only once the
    // vectors' own reset has lasted its 16 cycles.
    if (line >= RESET_LINES) begin
      checks++;
      if (((got ^ out_lines[line]) & care) !== '0)
        report_mismatch(line, got, out_lines[line], care);
    end

    if (measure && !in_pause && fec_valid !== 8'h00) begin
      if (first_fec_line < 0)
        first_fec_line = line;
      last_fec_line = line;
      for (int e = 0; e < ENGINES; e++)
        if (fec_valid[e] === 1'b1) begin
          fec_symbols += 8;
          if (first_output[e] < 0)
            first_output[e] = line;
        end
    end
  endtask

  task automatic play_cycle(input int line);
    @(posedge clk);
    #(0.2 * clk_period);
    apply_line(in_lines[line]);
    line_index = line;
    #(0.7 * clk_period);
    check_outputs(line);
  endtask

  task automatic playback();
    for (int i = 0; i < in_lines.size(); i++) begin
      play_cycle(i);
      if (measure)
        for (int e = 0; e < ENGINES; e++)
          if (first_sync[e] < 0 && rst_n && cpr_valid[e] && cpr_sync[e])
            first_sync[e] = i;

      // pause: hold the line while the procedure runs, then for a while longer
      if (in_lines[i][PAUSE_BIT]) begin
        in_pause = 1'b1;
        pause_requested = 1'b1;
        while (!pause_finished)
          play_cycle(i);
        repeat (PAUSE_TAIL)
          play_cycle(i);
        pause_requested = 1'b0;
        pause_finished = 1'b0;
        in_pause = 1'b0;
      end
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
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  task automatic access_hang(input logic [11:0] address);
    fatal($sformatf("AHB access to %h did not end within %0d hclk cycles (line %0d)", address, ACCESS_LIMIT,
                    line_index));
  endtask

  // Drives the address phase after the next hclk edge and returns at the edge that takes it.
  task automatic ahb_address(input bit write, input logic [11:0] address, input logic [2:0] size, ref int cycles);
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      @(posedge hclk);
      cycles++;
      if (cycles > ACCESS_LIMIT)
        access_hang(address);
    end while (sampled_hreadyout !== 1'b1);
    #(HCLK_DRIVE);
    ahb_idle();
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input logic [2:0] size = 3'd2);
    int cycles = 0;
    bit error_cycle = 1'b0;

    ahb_address(write, address, size, cycles);
    if (write)
      ahb_hwdata = wdata;

    // data phase; an ERROR takes two cycles, the first with HREADYOUT low
    forever begin
      @(posedge hclk);
      cycles++;
      if (sampled_hreadyout === 1'b1)
        break;
      if (sampled_hreadyout !== 1'b0 || (sampled_hresp !== 1'b0 && sampled_hresp !== 1'b1))
        fail($sformatf("AHB access to %h: unknown HREADYOUT or HRESP", address));
      else if (error_cycle)
        fail($sformatf("AHB access to %h: ERROR response not ended in its second cycle", address));
      else if (sampled_hresp === 1'b1)
        error_cycle = 1'b1;
      if (cycles > ACCESS_LIMIT)
        access_hang(address);
    end
    if (sampled_hresp !== 1'b0 && sampled_hresp !== 1'b1)
      fail($sformatf("AHB access to %h: unknown HRESP", address));
    else if (sampled_hresp === 1'b1 && !error_cycle)
      fail($sformatf("AHB access to %h: one-cycle ERROR response", address));
    else if (sampled_hresp === 1'b0 && error_cycle)
      fail($sformatf("AHB access to %h: ERROR cycle followed by OKAY", address));
    error = (sampled_hresp === 1'b1);
    rdata = sampled_hrdata;
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] ignored;
    bit error;
    ahb_access(1'b1, address, data, ignored, error);
    checks++;
    if (error)
      fail($sformatf("%s: write %h to %h got ERROR", what, data, address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    ahb_access(1'b0, address, 32'h0, data, error);
    checks++;
    if (error)
      fail($sformatf("%s: read of %h got ERROR", what, address));
    else if (data !== expected)
      fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, expected));
  endtask

  // What a register reads after a write of data, with no event in between.
  function automatic logic [31:0] read_back_value(input logic [11:0] address, input logic [31:0] data);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_PENALTY: return data & PENALTY_MASK;
      ADDR_SEED: return data & SEED_MASK;
      ADDR_LAG: return data & LAG_MASK;
      default: return 32'h0;
    endcase
  endfunction

  task automatic wait_until(input realtime moment);
    if ($realtime < moment)
      #(moment - $realtime);
  endtask

  // Asserts hresetn in the data phase of an access, once its request must have been raised.
  task automatic access_with_fabric_reset(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                          input string what);
    int cycles = 0;

    ahb_address(write, address, 3'd2, cycles);
    if (write)
      ahb_hwdata = wdata;
    repeat (2) begin
      @(posedge hclk);
      if (sampled_hreadyout !== 1'b0)
        fail($sformatf("%s: access ended before the fabric reset could be asserted", what));
    end
    #(HCLK_DRIVE);
    hresetn = 1'b0;
    ahb_idle();

    repeat (3)
      @(posedge hclk);
    checks++;
    if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0)
      fail($sformatf("%s: slave not at HREADYOUT = 1, OKAY during the fabric reset", what));
    #(HCLK_DRIVE);
    hresetn = 1'b1;

    // The slave accepts transfers from the second hclk cycle after hresetn rises.
    @(posedge hclk);
  endtask

  // Every configuration register, written or not, must hold its last written or reset value.
  task automatic configuration_checks(input string what);
    read_expect(ADDR_PENALTY, shadow_penalty, {"PENALTY ", what});
    read_expect(ADDR_SEED, shadow_seed, {"SEED ", what});
    read_expect(ADDR_LAG, shadow_lag, {"LAG ", what});
  endtask

  task automatic reset_shadows();
    shadow_penalty = PENALTY_RESET;
    shadow_seed = SEED_RESET;
    shadow_lag = LAG_RESET;
  endtask

  // configuration writes of the lead-in
  task automatic configure();
    reset_shadows();

    wait (line_index >= reset_end_line);
    repeat (CORE_READY_HCLK)
      @(posedge hclk);
    foreach (reg_addr[i]) begin
      write_okay(reg_addr[i][11:0], reg_data[i], "configuration");
      case (reg_addr[i][11:0])
        ADDR_PENALTY: shadow_penalty = reg_data[i] & PENALTY_MASK;
        ADDR_SEED: shadow_seed = reg_data[i] & SEED_MASK;
        ADDR_LAG: shadow_lag = reg_data[i] & LAG_MASK;
        default: ;
      endcase
    end
    checks++;
    if (first_valid_line >= 0 && line_index >= first_valid_line)
      fail($sformatf("configuration writes ended at line %0d, after traffic began at line %0d", line_index,
                     first_valid_line));
    foreach (reg_addr[i])
      read_expect(reg_addr[i][11:0], read_back_value(reg_addr[i][11:0], reg_data[i]), "configuration read-back");
    configuration_checks("after the configuration writes");
  endtask

  // March C- with solid then checkerboard background; returns failing macro reads and the first 16 log words.
  task automatic predict_bist(output int fail_reads, output int fail_count, ref logic [31:0] log_words[$]);
    bit up[5] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1};
    bit polarity[5] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};

    fail_reads = 0;
    fail_count = 0;
    log_words.delete();
    if (!fault_given)
      return;
    for (int background = 0; background < 2; background++)
      for (int element = 0; element < 5; element++)
        for (int step = 0; step < 256; step++)
          for (int s = 0; s < ENGINES; s++) begin
            int address = up[element] ? step : 255 - step;
            logic [9:0] mask = '0;
            int lowest_bit[10];
            int lowest = -1;
            foreach (lowest_bit[m])
              lowest_bit[m] = 64;
            foreach (fault_slice[f])
              for (int m = 0; m < 10; m++) begin
                int depth = (m < 8) ? 128 : 256;
                int width = (m < 8) ? 64 : 32;
                int expected_bit;
                if (!fault_stuck[f] || fault_slice[f] != s || (fault_macro[f] != 10 && fault_macro[f] != m))
                  continue;
                if (address >= depth || fault_bit[f] >= width)
                  continue;
                expected_bit = ((background == 1) ? ((fault_bit[f] + address) % 2) : 0) ^ polarity[element];
                if (expected_bit != fault_value[f]) begin
                  mask[m] = 1'b1;
                  if (fault_bit[f] < lowest_bit[m])
                    lowest_bit[m] = fault_bit[f];
                end
              end
            for (int m = 9; m >= 0; m--)
              if (mask[m])
                lowest = m;
            if (mask != '0) begin
              fail_reads++;
              fail_count += $countones(mask);
              if (log_words.size() < 16)
                log_words.push_back({1'b1, 3'(s), 4'(lowest), 8'(address), 6'(lowest_bit[lowest]), mask});
            end
          end
    if (fail_count > 65535)
      fail_count = 65535;
  endtask

  // BIST fault cases whose results are derived by hand from the specification's March C-
  //
  // The elements are M0 any(w0), M1 up(r0,w1), M2 up(r1,w0), M3 down(r0,w1), M4 down(r1,w0) and M5 any(r0),
  // first on the solid background (bg0) and then on the checkerboard (bg1), where bit i of address a is
  // (i + a) mod 2 and "1" is the inverse. The 128-word lanes skip addresses of 128 and up. Reports arrive in
  // the order of the reads, lower slice first within a cycle. Each failing read here fails in one macro, so
  // the fail count is the number of entries, and every case fits the 16 entries of the log. No case depends on
  // the order of M0 or M5, nor on what the words held before the run, except where variant 1 says so.
  function automatic bit is_bist_test(input string test);
    return test == "bist" || test == "bist_fault" || test == "bist_decoder" || test == "bist_transition"
           || test == "bist_coupling";
  endfunction

  function automatic logic [31:0] log_entry(input int slice, input int macro, input int address, input int bit_index);
    return {1'b1, 3'(slice), 4'(macro), 8'(address), 6'(bit_index), 10'(1 << macro)};
  endfunction

  // The faults that a case is derived for, and its log words; variant 1 is an outcome that the case also allows.
  task automatic fault_case(input string test, input int variant, output string faults, output bit allowed,
                            ref logic [31:0] words[$]);
    words.delete();
    allowed = (variant == 0);
    case (test)
      // Slice 2 lane 5 (128x64): address 0x43 reaches word 0x21. Both addresses are odd, so the checkerboard
      // expects one word at both, and both backgrounds fail alike in all 64 bits (bit 0). The w1 of M1 at 0x21
      // lands in the shared word, so the r0 of M1 at 0x43 is the first read that sees the fault, and M2 fails
      // there again. Descending, 0x43 comes first, so M3 and M4 fail at 0x21.
      // Slice 5 survivor Y (256x32): address 0xB4 reaches no word and reads 0. On bg0 only the r1 of M2 and M4
      // fail, in all bits (bit 0). On bg1 every read expects some ones, so all five fail: r0 at the odd bits
      // (bit 1, as 0xB4 is even) and r1 at the even bits (bit 0).
      "bist_decoder": begin
        faults = "a:2:5:67:33,n:5:9:180:0";
        // bg0: M1, M2, M3, M4
        words.push_back(log_entry(2, 5, 'h43, 0));
        words.push_back(log_entry(2, 5, 'h43, 0));
        words.push_back(log_entry(5, 9, 'hB4, 0));
        words.push_back(log_entry(2, 5, 'h21, 0));
        words.push_back(log_entry(5, 9, 'hB4, 0));
        words.push_back(log_entry(2, 5, 'h21, 0));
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
      end
      // Slice 3 survivor X (256x32): bit 13 of word 0xC8 cannot rise. On bg0 the w1 of M1 and M3 are lost, so
      // the r1 of M2 and M4 fail. On bg1 the background there is 1 (0xC8 + 13 is odd): the writes of 1 in M0, M2
      // and M4 are lost, and the r0 of M1, M3 and M5, which expect 1, fail.
      // Slice 4 lane 2 (128x64): bit 41 of word 0x5A cannot fall. The model starts it at 0, and the traffic
      // before the pause may have raised it. On bg0 the w0 of M2 and M4 are lost, so the r0 of M3 and M5 fail,
      // and the r0 of M1 too if the bit held 1 at the start (variant 1). On bg1 the background there is 1
      // (0x5A + 41 is odd), the bit stays 1, and the r1 of M2 and M4, which expect 0, fail.
      "bist_transition": begin
        faults = "t:3:8:200:13:1,t:4:2:90:41:0";
        allowed = (variant <= 1);
        // bg0: M1 (variant 1 only), M2, M3, M4, M5
        if (variant == 1)
          words.push_back(log_entry(4, 2, 'h5A, 41));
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
      end
      // A write that moves an aggressor bit sets a victim bit. Both backgrounds fail alike unless said otherwise,
      // because the checkerboard is 0 at the bits named.
      // Slice 1 survivor X: a falling write at bit 20 of 0x40 clears bit 20 of 0xE0 (aggressor below). M1 leaves
      // both at 1, and the w0 of M2 at 0x40 clears the victim before M2 reads 1 there: M2 fails at 0xE0.
      // Slice 7 survivor Y: a falling write at bit 6 of 0xF0 clears bit 7 of 0x90 (aggressor above). On bg0 the
      // w0 of M4 at 0xF0 clears the victim that M3 set, before M4 reads it: M4 fails at 0x90. On bg1 the victim's
      // background is 1 (0x90 + 7 is odd): the w0 of M2 at 0xF0 clears the 1 that M2 wrote there, and the r0 of
      // M3 fails at 0x90, while M4's clear writes the 0 that M4 expects.
      // Slice 0 lane 3, two linked couplings at bit 2: a rising write at 0x0A sets 0x1E (aggressor below), a
      // falling one at 0x1E clears 0x14 (aggressor above). The w1 of M1 at 0x0A sets 0x1E before its r0: M1
      // fails at 0x1E. Descending, the w0 of M4 at 0x1E clears 0x14, which M3 set: M4 fails at 0x14.
      // Slice 6 lane 7, two linked rising couplings at bit 3: a write at 0x11 clears 0x31 (aggressor below), one
      // at 0x31 clears 0x21 (aggressor above). The w1 of M1 at 0x31 clears 0x21 after M1 wrote it: M2 fails at
      // 0x21. Descending, the w1 of M3 at 0x11 clears 0x31, written 1 just before: M4 fails at 0x31.
      // In either lane a collar that also wrote on read cycles would restore the failing word with a transition
      // that sets off the other link, and add a failing read.
      "bist_coupling": begin
        faults = {"c:0:3:10:2:1:30:2:1,c:0:3:30:2:0:20:2:0,c:1:8:64:20:0:224:20:0,",
                  "c:6:7:17:3:1:49:3:0,c:6:7:49:3:1:33:3:0,c:7:9:240:6:0:144:7:0"};
        for (int background = 0; background < 2; background++) begin
          words.push_back(log_entry(0, 3, 'h1E, 2));      // M1
          words.push_back(log_entry(6, 7, 'h21, 3));      // M2
          words.push_back(log_entry(1, 8, 'hE0, 20));
          words.push_back(log_entry(7, 9, 'h90, 7));      // M4 on bg0, M3 on bg1
          words.push_back(log_entry(6, 7, 'h31, 3));      // M4
          words.push_back(log_entry(0, 3, 'h14, 2));
        end
      end
      default: begin
        faults = "";
        allowed = 1'b0;
      end
    endcase
  endtask

  // BIST at a pause line
  task automatic run_bist(input string test);
    logic [31:0] status;
    logic [31:0] log_read[16];
    logic [31:0] log_words[$];
    logic [31:0] expected_status;
    string faults;
    bit error;
    bit allowed;
    bit first_poll = 1'b1;
    bit matched = 1'b0;
    longint start_cycle;
    longint cycles;
    int fail_reads;
    int fail_count;
    int variant = 0;
    int closest = 0;
    bit status_seen = 1'b0;

    write_okay(ADDR_BIST_CTRL, 32'h1, "BIST start");
    start_cycle = core_cycle;
    do begin
      ahb_access(1'b0, ADDR_BIST_STATUS, 32'h0, status, error);
      if (error)
        fail("BIST status read got ERROR");
      if (first_poll) begin
        checks++;
        if (status[2] !== 1'b1 || status[0] !== 1'b0)
          fail($sformatf("BIST status %h right after the start, expected running and not done", status));
        first_poll = 1'b0;
      end
      if (core_cycle - start_cycle > BIST_WAIT_LIMIT)
        fatal("BIST not done within the wait limit");
    end while (status[0] !== 1'b1);
    cycles = core_cycle - start_cycle;

    if (test_name == "bist")
      $display("FIGURE bist_cycles %0d", cycles);
    checks++;
    if (cycles > BIST_LIMIT)
      fail($sformatf("BIST took %0d core cycles, limit %0d", cycles, BIST_LIMIT));

    for (int i = 0; i < 16; i++) begin
      ahb_access(1'b0, ADDR_BIST_LOG + 12'(4 * i), 32'h0, log_read[i], error);
      checks++;
      if (error)
        fail($sformatf("BIST log %0d: read got ERROR", i));
      else if (log_read[i][31])
        $display("NOTE: BIST log %0d: %s", i, entry_text(log_read[i]));
    end

    // The first expected outcome that matches the status and all 16 log words passes.
    do begin
      if (test == "bist" || test == "bist_fault") begin
        predict_bist(fail_reads, fail_count, log_words);
        allowed = (variant == 0);
      end
      else begin
        fault_case(test, variant, faults, allowed, log_words);
        fail_reads = log_words.size();
        fail_count = log_words.size();
      end
      if (allowed) begin
        expected_status = {16'(fail_count), 3'b000, 5'(log_words.size()), 5'b00000, 1'b0, fail_count != 0, 1'b1};
        matched = (status === expected_status);
        if (matched && !status_seen) begin
          closest = variant;
          status_seen = 1'b1;
        end
        for (int i = 0; i < 16; i++)
          matched &= (log_read[i] === ((i < log_words.size()) ? log_words[i] : 32'h0));
        variant++;
      end
    end while (allowed && !matched);

    // Without a match the differences are shown against the first outcome with the status read, else the first.
    checks++;
    if (matched && variant > 1)
      $display("NOTE: BIST result matches variant %0d of %s", variant - 1, test);
    else if (!matched) begin
      if (test == "bist" || test == "bist_fault")
        predict_bist(fail_reads, fail_count, log_words);
      else begin
        fault_case(test, closest, faults, allowed, log_words);
        fail_reads = log_words.size();
        fail_count = log_words.size();
      end
      expected_status = {16'(fail_count), 3'b000, 5'(log_words.size()), 5'b00000, 1'b0, fail_count != 0, 1'b1};
      if (status !== expected_status)
        fail($sformatf("BIST status %h, expected %h (%0d failing reads)", status, expected_status, fail_reads));
      for (int i = 0; i < 16; i++)
        if (log_read[i] !== ((i < log_words.size()) ? log_words[i] : 32'h0))
          fail($sformatf("BIST log %0d: read %h (%s), expected %h (%s)", i, log_read[i], entry_text(log_read[i]),
                         (i < log_words.size()) ? log_words[i] : 32'h0,
                         entry_text((i < log_words.size()) ? log_words[i] : 32'h0)));
    end
    read_expect(ADDR_BIST_CTRL, 32'h0, "BIST_CTRL");
    $display("NOTE: BIST done after %0d core cycles, status %h", cycles, status);
  endtask

  function automatic string entry_text(input logic [31:0] word);
    return $sformatf("valid %b slice %0d macro %0d address %02h bit %0d mask %03h", word[31], word[30:28], word[27:24],
                     word[23:16], word[15:10], word[9:0]);
  endfunction

  // checks at the end of a case
  task automatic read_counters();
    bit decisions_upset[ENGINES] = '{default: 1'b0};

    // an injected survivor fault upsets that slice's quadrant decisions
    foreach (fault_slice[f])
      if (fault_macro[f] >= 8)
        decisions_upset[fault_slice[f]] = 1'b1;
    for (int s = 0; s < ENGINES; s++)
      for (int k = 0; k < 3; k++) begin
        if (decisions_upset[s] && k < 2)
          continue;
        read_expect(ADDR_SLIPS + 12'(16 * s + 4 * k), counts_expected[3 * s + k],
                    $sformatf("counter %s of slice %0d", (k == 0) ? "SLIPS_X" : (k == 1) ? "SLIPS_Y" : "LAGS", s));
      end
    read_expect(ADDR_ID, ID_VALUE, "ID");
  endtask

  // Register map rules, checked once the traffic has drained and the counters are read.
  task automatic register_map_checks();
    logic [31:0] data;
    bit error;

    // access size and alignment
    ahb_access(1'b0, ADDR_PENALTY + 12'h2, 32'h0, data, error);
    checks++;
    if (!error)
      fail("misaligned read did not end with ERROR");
    ahb_access(1'b0, ADDR_PENALTY, 32'h0, data, error, 3'd1);
    checks++;
    if (!error)
      fail("halfword read did not end with ERROR");
    ahb_access(1'b1, ADDR_SEED, 32'h0, data, error, 3'd0);
    checks++;
    if (!error)
      fail("byte write did not end with ERROR");
    read_expect(ADDR_SEED, shadow_seed, "SEED after a refused byte write");

    // unmapped and read-only words
    write_okay(12'h030, 32'hFFFF_FFFF, "unmapped write");
    read_expect(12'h030, 32'h0, "unmapped read");
    read_expect(ADDR_SLIPS + 12'h0C, 32'h0, "unmapped read between counters");
    write_okay(ADDR_ID, 32'h0, "write to ID");
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    write_okay(ADDR_BIST_CTRL, 32'h0, "BIST_CTRL write without the start bit");
    write_okay(ADDR_BIST_STATUS, 32'hFFFF_FFFF, "write to BIST_STATUS");
    ahb_access(1'b0, ADDR_BIST_STATUS, 32'h0, data, error);
    checks++;
    if (error || data[2] !== 1'b0)
      fail($sformatf("BIST_STATUS %h after writes that must not start a run", data));
    configuration_checks("after writes to other words");

    // every configuration bit, and counter clears
    write_okay(ADDR_PENALTY, 32'hFFFF_FFFF, "PENALTY all ones");
    read_expect(ADDR_PENALTY, PENALTY_MASK, "PENALTY fields");
    write_okay(ADDR_LAG, 32'hFFFF_FFFF, "LAG all ones");
    read_expect(ADDR_LAG, LAG_MASK, "LAG fields");
    write_okay(ADDR_PENALTY, shadow_penalty, "PENALTY restored");
    write_okay(ADDR_LAG, shadow_lag, "LAG restored");
    for (int i = 0; i < 3 * ENGINES; i++)
      if (counts_expected[i] != 32'h0) begin
        logic [11:0] address = ADDR_SLIPS + 12'(16 * (i / 3) + 4 * (i % 3));
        write_okay(address, 32'hFFFF_FFFF, "counter clear");
        read_expect(address, 32'h0, "counter after a clear");
      end
    configuration_checks("after the register map checks");
  endtask

  // core reset in mid-traffic
  task automatic core_reset_checks();
    logic [31:0] ignored;
    bit error;
    realtime rise_time;

    if (core_fall_line < 0 || core_rise_line < 0)
      fatal("core_reset: the vectors hold no core reset after the first");

    // a write that overlaps the reset has no lasting effect, whatever its response
    wait (line_index >= core_fall_line - 1);
    ahb_access(1'b1, ADDR_SEED, 32'h0000_2B1A, ignored, error);
    $display("NOTE: write overlapping the core reset ended with %s", error ? "ERROR" : "OKAY");

    if (line_index >= core_rise_line)
      fatal("core_reset: the overlapping write was still running when rst_n rose");
    wait (line_index >= core_rise_line);
    rise_time = $realtime;
    ahb_access(1'b1, ADDR_PENALTY, 32'h0123_0045, ignored, error);
    checks++;
    if (!error)
      fail("core_reset: access in the first hclk cycle after rst_n rose did not end with ERROR");

    wait_until(rise_time + CORE_READY_HCLK * HCLK_PERIOD);
    reset_shadows();
    read_expect(ADDR_SEED, SEED_RESET, "SEED after core reset");
    read_expect(ADDR_PENALTY, PENALTY_RESET, "PENALTY after core reset");
    read_expect(ADDR_LAG, LAG_RESET, "LAG after core reset");
    read_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after core reset");
    read_expect(ADDR_BIST_LOG, 32'h0, "BIST_LOG after core reset");
  endtask

  // fabric reset during a write and during a read, with traffic running
  task automatic fabric_reset_checks();
    int middle;

    if (first_valid_line < 0)
      fatal("fabric_reset: the vectors hold no traffic");
    middle = (first_valid_line + last_valid_line) / 2;
    wait (line_index >= middle);

    // The write keeps the configuration that the vectors assume, so only a lost or corrupted word shows here.
    access_with_fabric_reset(1'b1, ADDR_SEED, shadow_seed, "fabric reset during a write");
    read_expect(ADDR_SEED, shadow_seed, "first access after the fabric reset");

    access_with_fabric_reset(1'b0, ADDR_PENALTY, 32'h0, "fabric reset during a read");
    read_expect(ADDR_ID, ID_VALUE, "first access after the fabric reset");
    read_expect(ADDR_PENALTY, shadow_penalty, "PENALTY after the fabric reset");
    checks++;
    if (line_index > last_valid_line)
      fail("fabric_reset: the accesses did not finish within the traffic");
  endtask

  // After the traffic a write with a new value shows that the raised request completes.
  task automatic fabric_reset_tail();
    logic [31:0] value = (shadow_seed == 32'h0000_1A2B) ? 32'h0000_2B1A : 32'h0000_1A2B;
    access_with_fabric_reset(1'b1, ADDR_SEED, value, "fabric reset during a write after traffic");
    read_expect(ADDR_SEED, value, "write raised before the fabric reset");
  endtask

  // fabric reset and core reset on one write
  task automatic both_resets_checks();
    logic [31:0] data;
    bit error;
    realtime fall_time;
    realtime remaining;
    bit core_down;

    if (core_fall_line < 0 || core_rise_line < 0)
      fatal("both_resets: the vectors hold no core reset after the first");

    // Start the write so that hresetn falls one data-phase cycle after its address phase and rst_n
    // falls within the next hclk cycle, before any acknowledge can return.
    wait (line_index >= core_fall_line - 10);
    fall_time = $realtime + 10.0 * clk_period;
    forever begin
      @(posedge hclk);
      #(HCLK_DRIVE);
      remaining = fall_time - $realtime;
      if (remaining <= 2.0 * HCLK_PERIOD)
        fatal("both_resets: missed the slot before the core reset");
      if (remaining <= 3.0 * HCLK_PERIOD)
        break;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = ADDR_SEED;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    if (sampled_hreadyout !== 1'b1)
      fatal("both_resets: address phase not taken");
    #(HCLK_DRIVE);
    ahb_idle();
    ahb_hwdata = 32'h0000_2B1A;
    @(posedge hclk);
    if (sampled_hreadyout !== 1'b0)
      fatal("both_resets: write ended before the resets");
    #(HCLK_DRIVE);
    hresetn = 1'b0;
    ahb_idle();
    wait (line_index >= core_fall_line);
    repeat (4)
      @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    @(posedge hclk);

    // next access; while the core is still in reset it must end with ERROR
    core_down = (rst_n === 1'b0);
    ahb_access(1'b0, ADDR_SEED, 32'h0, data, error);
    checks++;
    if (core_down && !error)
      fail("both_resets: access during the core reset did not end with ERROR");

    wait (line_index >= core_rise_line);
    wait_until($realtime + CORE_READY_HCLK * HCLK_PERIOD);
    reset_shadows();
    read_expect(ADDR_SEED, SEED_RESET, "SEED after both resets");
    read_expect(ADDR_PENALTY, PENALTY_RESET, "PENALTY after both resets");
  endtask

  // AHB side of one case
  task automatic ahb_program(input string test);
    configure();

    case (test)
      "core_reset": core_reset_checks();
      "fabric_reset": fabric_reset_checks();
      "both_resets": both_resets_checks();
      default: ;
    endcase

    for (int p = 0; p < pause_count; p++) begin
      wait (pause_requested);
      if (is_bist_test(test))
        run_bist(test);
      else
        fail($sformatf("pause line in test %s, which has no procedure for it", test));
      pause_finished = 1'b1;
      wait (!pause_requested);
    end

    wait (playback_done);
    read_counters();
    register_map_checks();
    if (test == "fabric_reset")
      fabric_reset_tail();
  endtask

  task automatic report_figures();
    int latency = -1;

    checks++;
    if (first_fec_line < 0) begin
      fail("workload: no valid FEC output");
      return;
    end
    $display("FIGURE symbols_per_cycle %0.2f", real'(fec_symbols) / real'(last_fec_line - first_fec_line + 1));

    // Latency is taken from the first valid sync cycle at an engine's CPR port to its first valid FEC
    // cycle, which carries the sync symbol.
    for (int e = 0; e < ENGINES; e++) begin
      if (first_sync[e] < 0 || first_output[e] < 0) begin
        fail($sformatf("workload: engine %0d has no sync or no valid output", e));
        continue;
      end
      if (latency < 0)
        latency = first_output[e] - first_sync[e];
      if (first_output[e] - first_sync[e] != latency)
        fail($sformatf("workload: engine %0d latency %0d, engine 0 %0d", e, first_output[e] - first_sync[e],
                       latency));
    end
    if (latency >= 0) begin
      $display("FIGURE latency_cycles %0d", latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles above %0d", latency, LATENCY_LIMIT));
    end
  endtask

  task automatic run_case(input string test);
    string name = is_bist_test(test) ? "bist" : test;
    string faults;
    bit allowed;
    logic [31:0] ignored[$];

    load_case(name);
    if (finished)
      return;
    find_landmarks(name);
    if (finished)
      return;
    if (is_bist_test(test) && pause_count == 0) begin
      fatal($sformatf("%s: the vectors hold no pause line", name));
      return;
    end
    if (test == "bist_fault" && !fault_given) begin
      fatal("bist_fault needs +sram_fault=S:M:B:V");
      return;
    end
    if (test == "bist_fault" && fault_stuck.sum() with (int'(item)) != fault_stuck.size()) begin
      fatal("bist_fault predicts stuck read bits only; the other fault kinds have cases of their own");
      return;
    end
    // A fault case with other faults runs on, so that its checks show what they see.
    if (is_bist_test(test) && test != "bist" && test != "bist_fault") begin
      fault_case(test, 0, faults, allowed, ignored);
      if (fault_text != faults)
        fail($sformatf("%s is derived for +sram_fault=%s, the run has '%s'", test, faults, fault_text));
    end
    cycle_limit = core_cycle + in_lines.size() + pause_count * (BIST_WAIT_LIMIT + PAUSE_TAIL) + 20000;

    measure = (test == "workload");
    foreach (first_sync[e]) begin
      first_sync[e] = -1;
      first_output[e] = -1;
    end
    first_fec_line = -1;
    last_fec_line = -1;
    fec_symbols = 0;

    // both resets asserted, line 0 on the inputs
    hresetn = 1'b0;
    ahb_idle();
    apply_line(in_lines[0]);
    line_index = -1;
    playback_done = 1'b0;
    repeat (PREROLL_HCLK)
      @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;

    fork
      playback();
      ahb_program(test);
    join

    if (measure)
      report_figures();
    $display("NOTE: case %s ends at core cycle %0d, %0d mismatches so far", name, core_cycle, mismatches);
  endtask

  // Reads +sram_fault=ENTRY[,ENTRY...] in the syntax of the SRAM models and masks the outputs that the faults
  // may change. Stuck read bits may name macro 10 for every macro of the slice; the other kinds name one macro.
  task automatic set_fault(input string text);
    string rest = text;
    string kind;
    int slice;
    int macro;
    int f[6];
    int fields;
    int depth;
    int width;
    bit good;
    int comma;

    fault_care = '1;
    while (rest.len() > 0) begin
      kind = (rest[0] >= "a" && rest[0] <= "z") ? rest.substr(0, 0) : "";
      f = '{default: 0};
      case (kind)
        "": fields = $sscanf(rest, "%d:%d:%d:%d", slice, macro, f[0], f[1]) - 2;
        "a", "n": fields = $sscanf(rest.substr(2, rest.len() - 1), "%d:%d:%d:%d", slice, macro, f[0], f[1]) - 2;
        "t": fields = $sscanf(rest.substr(2, rest.len() - 1), "%d:%d:%d:%d:%d", slice, macro, f[0], f[1], f[2]) - 2;
        "c": fields = $sscanf(rest.substr(2, rest.len() - 1), "%d:%d:%d:%d:%d:%d:%d:%d", slice, macro, f[0], f[1],
                              f[2], f[3], f[4], f[5]) - 2;
        default: fields = -1;
      endcase
      depth = (macro < 8) ? 128 : 256;
      width = (macro < 8) ? 64 : 32;
      good = slice >= 0 && slice < ENGINES && macro >= 0 && macro <= ((kind == "") ? 10 : 9);
      case (kind)
        "": good &= fields == 2 && f[0] >= 0 && f[0] < 64 && f[1] inside {0, 1};
        "a": good &= fields == 2 && f[0] >= 0 && f[0] < depth && f[1] >= 0 && f[1] < depth && f[0] != f[1];
        "n": good &= fields == 2 && f[0] >= 0 && f[0] < depth && f[1] inside {0, 1};
        "t": good &= fields == 3 && f[0] >= 0 && f[0] < depth && f[1] >= 0 && f[1] < width && f[2] inside {0, 1};
        "c": good &= fields == 6 && f[0] >= 0 && f[0] < depth && f[1] >= 0 && f[1] < width && f[2] inside {0, 1}
                     && f[3] >= 0 && f[3] < depth && f[4] >= 0 && f[4] < width && f[5] inside {0, 1};
        default: good = 1'b0;
      endcase
      if (!good) begin
        fatal($sformatf("cannot read +sram_fault=%s", text));
        return;
      end
      fault_slice.push_back(slice);
      fault_macro.push_back(macro);
      fault_stuck.push_back(kind == "");
      fault_bit.push_back(f[0]);
      fault_value.push_back(f[1]);
      fault_given = 1'b1;
      if (macro < 8)
        fault_care[SYM_LSB + 256 * slice + 32 * macro +: 32] = '0;
      else begin
        fault_care[SYM_LSB + 256 * slice +: 256] = '0;
        fault_care[QUAD_LSB + 4 * slice +: 4] = '0;
        fault_care[FB_SLIP_LSB + 2 * slice +: 2] = '0;
        fault_care[SLIP_LSB + 2 * slice +: 2] = '0;
      end
      comma = 0;
      while (comma < rest.len() && rest[comma] != ",")
        comma++;
      $display("NOTE: SRAM fault %s in slice %0d macro %0d, so engine %0d is compared only in part",
               rest.substr(0, comma - 1), slice, macro, slice);
      rest = (comma + 1 < rest.len()) ? rest.substr(comma + 1, rest.len() - 1) : "";
    end
  endtask

  initial begin
    string tests[$];
    string text;
    int start;

    text = "";
    fault_text = "";
    start = 0;
    if (!$value$plusargs("test=%s", text))
      fatal("no +test=NAME given");
    test_name = text;
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("sram_fault=%s", fault_text));
    if (!finished)
      set_fault(fault_text);

    // Several tests may share a run as +test=A,B; each starts from both resets.
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > start)
          tests.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    foreach (tests[i])
      if (!finished)
        run_case(tests[i]);
    finish_run();
  end

endmodule
