module leaf (clk, d, q);
  input clk;
  input d;
  output q;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(n0));
  INVx1_ASAP7_75t_L inv0 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_L inv1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L inv2 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(n3), .QN(q));
endmodule
