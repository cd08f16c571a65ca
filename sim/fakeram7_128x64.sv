// Simulation model of the 128x64 single-port SRAM macro
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];
  logic [63:0] stuck_mask = '0;
  logic [63:0] stuck_value = '0;

  function automatic int char_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return int'(path[i + key.len()]);
    return -1;
  endfunction

  // stuck read bits from +sram_fault=S:M:B:V, several entries separated by commas
  initial begin
    string path;
    string faults;
    int slice;
    int macro;
    int bit_index;
    int value;
    int comma;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", faults)) begin
      while (faults.len() > 0) begin
        if ($sscanf(faults, "%d:%d:%d:%d", slice, macro, bit_index, value) == 4
            && slice == char_after(path, "u_slice") - "0"
            && (macro == 10 || macro == char_after(path, "u_ram_lane") - "0")
            && bit_index >= 0 && bit_index < 64) begin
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
