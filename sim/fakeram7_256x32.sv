// Simulation model of the 256x32 single-port SRAM macro
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];
  logic [31:0] stuck_mask = '0;
  logic [31:0] stuck_value = '0;

  function automatic int char_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return int'(path[i + key.len()]);
    return -1;
  endfunction

  // stuck read bits from +sram_fault=S:M:B:V, several entries separated by commas
  // Survivor macros are 8 (u_ram_surv_x) and 9 (u_ram_surv_y).
  initial begin
    string path;
    string faults;
    int slice;
    int macro;
    int bit_index;
    int value;
    int comma;
    int own_macro;
    path = $sformatf("%m");
    case (char_after(path, "u_ram_surv_"))
      "x": own_macro = 8;
      "y": own_macro = 9;
      default: own_macro = -1;
    endcase
    if ($value$plusargs("sram_fault=%s", faults)) begin
      while (faults.len() > 0) begin
        if ($sscanf(faults, "%d:%d:%d:%d", slice, macro, bit_index, value) == 4
            && slice == char_after(path, "u_slice") - "0"
            && (macro == 10 || macro == own_macro)
            && bit_index >= 0 && bit_index < 32) begin
          stuck_mask[bit_index] = 1'b1;
          stuck_value[bit_index] = value[0];
        end
        comma = 0;
        while (comma < faults.len() && faults[comma] != ",")
          comma++;
        faults = faults.substr(comma + 1, faults.len() - 1);
      end
    end
  end

  // read returns the old word on a write cycle; the output holds while disabled
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= (mem[addr_in] & ~stuck_mask) | (stuck_value & stuck_mask);
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
