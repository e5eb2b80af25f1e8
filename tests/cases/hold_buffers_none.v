module tiny_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  BUFx2_ASAP7_75t_R rebuffer1 (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(n1), .QN(q));
endmodule
