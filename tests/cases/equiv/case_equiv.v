// Equivalence case, netlist with an OR for the AND

module case_equiv (clk,
    scan_en,
    scan_in,
    scan_out,
    a,
    b,
    z);
  input clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input a;
  input b;
  output z;

  wire n1;
  wire n2;

  OR2x2_ASAP7_75t_L g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_L i1 (.A(n2), .Y(z));
  assign scan_out = scan_in;
endmodule
