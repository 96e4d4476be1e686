// SRAM contents probe

module sram_x_probe (
  input logic [127:0] mem [256]
);

  // Count the unknown words of a matching macro on each sweep
  always @(xcheck_pkg::sweep) begin
    string path;
    int    unknown;
    int    first;

    path = $sformatf("%m");
    if (contains(path, xcheck_pkg::sweep_pattern)) begin
      unknown = 0;
      first = -1;
      for (int row = 0; row < 256; row++) begin
        if ($isunknown(mem[row])) begin
          unknown++;
          if (first < 0) first = row;
        end
      end
      xcheck_pkg::macros_swept++;
      if (unknown > 0) begin
        xcheck_pkg::macros_unknown++;
        $display("xcheck: %s has %0d unknown rows, first row %0d", path, unknown, first);
      end
    end
  end

  // Return whether part occurs in text
  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

endmodule

bind fakeram_256x128 sram_x_probe u_x_probe (.mem(mem));
