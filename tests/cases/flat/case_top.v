// Flat timing case, top

module case_top (clk, a, z);
  input clk;
  input a;
  output z;
  wire n_a;
  wire n_b;
  wire n_c;
  wire n_d;
  DFFHQNx1_ASAP7_75t_L t_in (.CLK(clk), .D(a), .QN(n_a));
  case_part u_part0 (.clk(clk), .d(n_a), .q(n_b));
  BUFx2_ASAP7_75t_L b1 (.A(n_b), .Y(n_c));
  BUFx2_ASAP7_75t_L b2 (.A(n_c), .Y(n_d));
  case_part u_part1 (.clk(clk), .d(n_d), .q(z));
endmodule
