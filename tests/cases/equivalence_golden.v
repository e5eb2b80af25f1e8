module tiny_top (clk, scan_en, a, b, q, scan_out);
  input clk;
  input scan_en;
  input a;
  input b;
  output q;
  output scan_out;
  wire n1;
  wire qn;
  AND2x2_ASAP7_75t_R gate (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(n1), .QN(qn));
  INVx1_ASAP7_75t_R out (.A(qn), .Y(q));
  TIELOx1_ASAP7_75t_R tie (.L(scan_out));
endmodule
