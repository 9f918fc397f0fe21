module pair (clk, test_mode, d, q, q_gated);
  input clk;
  input test_mode;
  input d;
  output q;
  output q_gated;
  wire link;
  wire q_n;
  wire gated_clk;
  DFFHQNx1_ASAP7_75t_L r_first (.CLK(clk), .D(d), .QN(link));
  DFFHQNx1_ASAP7_75t_L r_second (.CLK(clk), .D(link), .QN(q_n));
  INVx1_ASAP7_75t_L out_inverter (.A(q_n), .Y(q));
  ICGx2_ASAP7_75t_L clock_gate (.CLK(clk), .ENA(link), .SE(test_mode), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L r_gated (.CLK(gated_clk), .D(link), .QN(q_gated));
endmodule
