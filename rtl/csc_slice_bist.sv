// Slice side of the memory BIST
// The command from the controller is registered once and drives the collars of all ten SRAMs,
// with the 128-word buffer macros idle at addresses of 128 and up. Three cycles after a read at
// the slice port the read-data registers hold the words, which we compare with the background.
// The registered report is a macro mask with the lowest failing bit of the lowest failing macro,
// four cycles after the read at the port.
module csc_slice_bist (
  input  logic             clk,

  // command
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [7:0]       bist_addr,
  input  logic             bist_polarity,
  input  logic             bist_background,

  // collar control
  output logic             collar_sel,
  output logic             collar_ce,
  output logic             collar_we,
  output logic             collar_ce_low,
  output logic             collar_we_low,
  output logic [7:0]       collar_addr,
  output logic [31:0]      collar_wdata,

  // read-data registers, macros 0 to 7 are the buffer lanes, 8 and 9 the survivors
  input  logic [7:0][63:0] buf_word,
  input  logic [31:0]      surv_rdata_x,
  input  logic [31:0]      surv_rdata_y,

  // fail report
  output logic             bist_fail_valid,
  output logic [9:0]       bist_fail_mask,
  output logic [7:0]       bist_fail_addr,
  output logic [5:0]       bist_fail_bit
);

  // Lowest set bit as a tree of (found, index) pairs, six levels deep.
  function automatic logic [6:0] lowest_bit(input logic [63:0] bits);
    logic [63:0]      found;
    logic [63:0][5:0] index;
    found = bits;
    for (int i = 0; i < 64; i++)
      index[i] = 6'(i);
    for (int width = 1; width < 64; width *= 2)
      for (int i = 0; i < 64; i += 2 * width) begin
        index[i] = found[i] ? index[i] : index[i + width];
        found[i] = found[i] || found[i + width];
      end
    lowest_bit = {found[0], index[0]};
  endfunction

  logic              even_bit;
  logic              odd_bit;

  logic              read_2;
  logic              low_2;
  logic [7:0]        addr_2;
  logic              even_2;
  logic              odd_2;

  logic              read_3;
  logic              low_3;
  logic [7:0]        addr_3;
  logic              even_3;
  logic              odd_3;

  logic [9:0][63:0]  mismatch;
  logic [9:0]        fail;
  logic [15:0][6:0]  macro_bit;
  logic [5:0]        fail_bit;

  // command register
  // Checkerboard bit i at address a is (i + a) mod 2, so a word has one value on its even bits
  // and one on its odd bits.
  always_ff @(posedge clk) begin
    collar_sel <= bist_enable;
    collar_ce <= bist_write || bist_read;
    collar_we <= bist_write;
    collar_ce_low <= (bist_write || bist_read) && !bist_addr[7];
    collar_we_low <= bist_write && !bist_addr[7];
    collar_addr <= bist_addr;
    even_bit <= bist_polarity ^ (bist_background && bist_addr[0]);
    odd_bit <= bist_polarity ^ (bist_background && !bist_addr[0]);
  end

  assign collar_wdata = {16{odd_bit, even_bit}};

  // expected word, in step with the SRAM read
  always_ff @(posedge clk) begin
    read_2 <= collar_sel && collar_ce && !collar_we;
    low_2 <= !collar_addr[7];
    addr_2 <= collar_addr;
    even_2 <= even_bit;
    odd_2 <= odd_bit;
    read_3 <= read_2;
    low_3 <= low_2;
    addr_3 <= addr_2;
    even_3 <= even_2;
    odd_3 <= odd_2;
  end

  // compare
  always_comb begin
    for (int macro = 0; macro < 8; macro++)
      mismatch[macro] = buf_word[macro] ^ {32{odd_3, even_3}};
    mismatch[8] = {32'd0, surv_rdata_x ^ {16{odd_3, even_3}}};
    mismatch[9] = {32'd0, surv_rdata_y ^ {16{odd_3, even_3}}};
    // lowest failing bit of each macro
    macro_bit = '0;
    for (int macro = 0; macro < 10; macro++) begin
      macro_bit[macro] = lowest_bit(mismatch[macro]);
      fail[macro] = read_3 && (low_3 || macro >= 8) && macro_bit[macro][6];
      macro_bit[macro][6] = fail[macro];
    end
    // lowest failing macro
    for (int width = 1; width < 16; width *= 2)
      for (int macro = 0; macro < 16; macro += 2 * width)
        macro_bit[macro] = macro_bit[macro][6] ? macro_bit[macro] : macro_bit[macro + width];
    fail_bit = macro_bit[0][5:0];
  end

  // fail report
  always_ff @(posedge clk) begin
    bist_fail_valid <= fail != 10'd0;
    bist_fail_mask <= fail;
    bist_fail_addr <= (fail != 10'd0) ? addr_3 : 8'd0;
    bist_fail_bit <= fail_bit;
  end

endmodule
