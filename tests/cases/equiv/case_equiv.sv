// Equivalence case

module case_equiv (
  input  logic       clk,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic       a,
  input  logic       b,
  output logic       z
);

  always_ff @(posedge clk) begin
    z <= a & b;
  end

  assign scan_out = scan_in;

endmodule
