// Behavioural model of the 256 x 128 SRAM macro

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  int unsigned  fault_seen;
  string        own_path;

  // Return whether part occurs in text
  function automatic bit contains(string text, string part);
    bit found;
    found = 1'b0;
    if (part.len() > 0) begin
      for (int start = 0; start + part.len() <= text.len(); start++) begin
        if (text.substr(start, start + part.len() - 1) == part) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  initial begin
    fault_seen = 0;
    own_path = $sformatf("%m");
  end

  always @(posedge clk) begin
    // Apply a new soft-error request before the access
    if (sram_fault_pkg::fault_request != fault_seen) begin
      fault_seen = sram_fault_pkg::fault_request;
      if (contains(own_path, sram_fault_pkg::fault_path)) begin
        mem[sram_fault_pkg::fault_row] = mem[sram_fault_pkg::fault_row] ^ sram_fault_pkg::fault_mask;
      end
    end

    // Lose every word on an access with unknown controls
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || $isunknown(we_in) || $isunknown(addr_in))) begin
      for (int word = 0; word < 256; word++) begin
        mem[word] = 'x;
      end
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      // Read the old word, then write
      rd_out <= mem[addr_in];
      if (we_in === 1'b1) begin
        mem[addr_in] = wd_in;
      end
    end
  end

endmodule
