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
  int           identity = -1;

  // Take an identity from the survey by the contents of one row
  always @(sram_fault_pkg::survey_event) begin
    identity = -1;
    foreach (sram_fault_pkg::survey_words[index]) begin
      if (mem[sram_fault_pkg::survey_row] === sram_fault_pkg::survey_words[index]) begin
        identity = index;
        sram_fault_pkg::survey_hits[index]++;
      end
    end
  end

  // Apply a soft error addressed to this identity
  always @(sram_fault_pkg::fault_event) begin
    if (identity >= 0 && identity == sram_fault_pkg::fault_target) begin
      mem[sram_fault_pkg::fault_row] = mem[sram_fault_pkg::fault_row] ^ sram_fault_pkg::fault_mask;
      sram_fault_pkg::fault_taken++;
    end
  end

  always @(posedge clk) begin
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
