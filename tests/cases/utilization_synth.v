module prach_lane(clk, a, y);
  input clk;
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_R inverter (
    .A(a),
    .Y(n)
  );
  DFFHQNx1_ASAP7_75t_L flop (
    .CLK(clk),
    .D(n),
    .QN(y)
  );
endmodule

module prach_top(clk, a, y);
  input clk;
  input a;
  output y;
  prach_lane u_lane (
    .clk(clk),
    .a(a),
    .y(y)
  );
  fakeram_256x64 u_ram (
    .clk(clk)
  );
endmodule
