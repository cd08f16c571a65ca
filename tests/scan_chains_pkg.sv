// Chain lengths of a scan shift run, from +scan_chains=CHAIN:LENGTH,...
package csc_scan_chains_pkg;

  localparam int MAX_LENGTH = 1000;

  // Returns 0 for a chain that the list does not name, and -1 for a list that does not parse.
  function automatic int chain_length(input int chain);
    string list;
    int number;
    int length;
    int comma;
    if (!$value$plusargs("scan_chains=%s", list))
      return -1;
    while (list.len() > 0) begin
      if ($sscanf(list, "%d:%d", number, length) != 2)
        return -1;
      if (number == chain)
        return length;
      comma = 0;
      while (comma < list.len() && list[comma] != ",")
        comma++;
      list = list.substr(comma + 1, list.len() - 1);
    end
    return 0;
  endfunction

endpackage
