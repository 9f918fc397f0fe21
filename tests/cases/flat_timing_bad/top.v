module pair (clk, d, q);
  input clk;
  input d;
  output q;
  wire link;
  wire clk_buffered;
  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_buffered));
  leaf u_leaf0 (.clk(clk_buffered), .d(d), .q(link));
  leaf u_leaf1 (.clk(clk_buffered), .d(link), .q(q));
endmodule
