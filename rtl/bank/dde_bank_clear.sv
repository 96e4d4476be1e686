// Index clear sequencer

module dde_bank_clear (
  input  logic       clk,
  input  logic       reset_n,
  output logic       clear_active,
  output logic [7:0] clear_row,
  output logic       ready
);

  // Step through every row once after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_active <= 1'b1;
      clear_row <= 8'd0;
      ready <= 1'b0;
    end else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clear_active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

endmodule
