// Flat timing case, partition

module case_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;
  DFFHQNx1_ASAP7_75t_L r_in (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L i1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L i2 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L r_out (.CLK(clk), .D(n3), .QN(q));
endmodule
