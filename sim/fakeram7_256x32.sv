// Simulation model of the 256x32 single-port SRAM macro
//
// Faults come from +sram_fault=ENTRY[,ENTRY...]. S is the slice, M the macro (0 to 7 the lanes, 8 and 9
// the survivors X and Y, 10 every macro of the slice), A and W words and addresses, B and C bits:
//   S:M:B:V            read bit B gives V at every address (stuck read bit)
//   a:S:M:A:W          address A reaches word W; word A is lost
//   n:S:M:A:V          address A reaches no word: its writes are lost and its reads give V in every bit
//   t:S:M:A:B:V        bit B of word A cannot change to V (V = 1: no rise, V = 0: no fall)
//   c:S:M:A:B:T:W:C:V  a write that takes bit B of word A to T (1 rising, 0 falling) sets bit C of word W to V
// Word A is the word that address A reaches without a decoder fault. A bit set by a coupling takes no
// transition fault and sets off no other coupling. Every bit that a t or c entry names starts at 0, so that
// a run does not depend on the power-up contents. Entries of other macros, and out of range, are ignored.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int WORDS = 256;
  localparam int BITS = 32;
  localparam int COUPLINGS = 8;

  logic [31:0] mem [256];
  logic [31:0] stuck_mask = '0;
  logic [31:0] stuck_value = '0;

  // Only a macro with a decoder, transition or coupling fault takes the slow path.
  bit          cell_faults = 1'b0;
  int          word_of [WORDS];
  logic [31:0] none_word [WORDS];
  logic [31:0] no_rise [WORDS];
  logic [31:0] no_fall [WORDS];
  int          couplings = 0;
  int          aggressor_word [COUPLINGS];
  int          aggressor_bit [COUPLINGS];
  bit          aggressor_to [COUPLINGS];
  int          victim_word [COUPLINGS];
  int          victim_bit [COUPLINGS];
  bit          victim_value [COUPLINGS];

  function automatic int char_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return int'(path[i + key.len()]);
    return -1;
  endfunction

  function automatic bit in_range(int word, int bit_index);
    return word >= 0 && word < WORDS && bit_index >= 0 && bit_index < BITS;
  endfunction

  initial begin
    string path;
    string faults;
    string kind;
    int slice;
    int macro;
    int own_macro;
    int f[7];
    int comma;
    bit ours;
    path = $sformatf("%m");
    // Survivor macros are 8 (u_ram_surv_x) and 9 (u_ram_surv_y).
    case (char_after(path, "u_ram_surv_"))
      "x": own_macro = 8;
      "y": own_macro = 9;
      default: own_macro = -1;
    endcase
    for (int w = 0; w < WORDS; w++) begin
      word_of[w] = w;
      none_word[w] = '0;
      no_rise[w] = '0;
      no_fall[w] = '0;
    end
    if ($value$plusargs("sram_fault=%s", faults)) begin
      while (faults.len() > 0) begin
        kind = (faults[0] >= "a" && faults[0] <= "z") ? faults.substr(0, 0) : "";
        case (kind)
          "": ours = $sscanf(faults, "%d:%d:%d:%d", slice, macro, f[0], f[1]) == 4;
          "a", "n": ours = $sscanf(faults.substr(2, faults.len() - 1), "%d:%d:%d:%d", slice, macro, f[0],
                                   f[1]) == 4;
          "t": ours = $sscanf(faults.substr(2, faults.len() - 1), "%d:%d:%d:%d:%d", slice, macro, f[0], f[1],
                              f[2]) == 5;
          "c": ours = $sscanf(faults.substr(2, faults.len() - 1), "%d:%d:%d:%d:%d:%d:%d:%d", slice, macro, f[0],
                              f[1], f[2], f[3], f[4], f[5]) == 8;
          default: ours = 1'b0;
        endcase
        ours = ours && slice == char_after(path, "u_slice") - "0" && (macro == 10 || macro == own_macro);
        if (ours)
          case (kind)
            "":
              if (f[0] >= 0 && f[0] < BITS) begin
                stuck_mask[f[0]] = 1'b1;
                stuck_value[f[0]] = f[1][0];
              end
            "a":
              if (in_range(f[0], 0) && in_range(f[1], 0)) begin
                word_of[f[0]] = f[1];
                cell_faults = 1'b1;
              end
            "n":
              if (in_range(f[0], 0)) begin
                word_of[f[0]] = -1;
                none_word[f[0]] = {BITS{f[1][0]}};
                cell_faults = 1'b1;
              end
            "t":
              if (in_range(f[0], f[1])) begin
                if (f[2][0])
                  no_rise[f[0]][f[1]] = 1'b1;
                else
                  no_fall[f[0]][f[1]] = 1'b1;
                mem[f[0]][f[1]] = 1'b0;
                cell_faults = 1'b1;
              end
            "c":
              if (in_range(f[0], f[1]) && in_range(f[3], f[4]) && couplings < COUPLINGS) begin
                aggressor_word[couplings] = f[0];
                aggressor_bit[couplings] = f[1];
                aggressor_to[couplings] = f[2][0];
                victim_word[couplings] = f[3];
                victim_bit[couplings] = f[4];
                victim_value[couplings] = f[5][0];
                couplings++;
                mem[f[0]][f[1]] = 1'b0;
                mem[f[3]][f[4]] = 1'b0;
                cell_faults = 1'b1;
              end
            default: ;
          endcase
        comma = 0;
        while (comma < faults.len() && faults[comma] != ",")
          comma++;
        faults = faults.substr(comma + 1, faults.len() - 1);
      end
    end
  end

  // read returns the old word on a write cycle; the output holds while disabled
  // Not always_ff, because the initial block above clears the bits of transition and coupling faults.
  always @(posedge clk) begin
    if (ce_in && !cell_faults) begin
      rd_out <= (mem[addr_in] & ~stuck_mask) | (stuck_value & stuck_mask);
      if (we_in)
        mem[addr_in] <= wd_in;
    end else if (ce_in) begin : faulty
      int word;
      logic [31:0] old;
      logic [31:0] written;
      word = word_of[addr_in];
      old = (word < 0) ? none_word[addr_in] : mem[word];
      rd_out <= (old & ~stuck_mask) | (stuck_value & stuck_mask);
      if (we_in && word >= 0) begin
        written = (wd_in & ~(no_rise[word] & ~old)) | (old & no_fall[word]);
        for (int k = 0; k < couplings; k++)
          if (aggressor_word[k] == word && old[aggressor_bit[k]] != written[aggressor_bit[k]]
              && written[aggressor_bit[k]] == aggressor_to[k]) begin
            if (victim_word[k] == word)
              written[victim_bit[k]] = victim_value[k];
            else
              mem[victim_word[k]][victim_bit[k]] <= victim_value[k];
          end
        mem[word] <= written;
      end
    end
  end

endmodule
