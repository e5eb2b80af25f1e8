module prach_top (clk, a, y);
 input clk;
 input a;
 output y;
 wire n0;
 wire n1;
 wire n2;

 INVx1_ASAP7_75t_SL cell_0 (.A(a), .Y(n0));
 INVx1_ASAP7_75t_R cell_1 (.A(n0), .Y(n1));
 BUFx2_ASAP7_75t_L cell_2 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_SL cell_3 (.A(a), .Y(n0));
 INVx2_ASAP7_75t_R cell_4 (.A(n0), .Y(n1));
 BUFx2_ASAP7_75t_SL cell_5 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_L cell_6 (.A(a), .Y(n0));
 INVx1_ASAP7_75t_R cell_7 (.A(n0), .Y(n1));
 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 TAPCELL_ASAP7_75t_R tap_2 ();
 TAPCELL_ASAP7_75t_R tap_3 ();
 TAPCELL_ASAP7_75t_R tap_4 ();
 TAPCELL_ASAP7_75t_R tap_5 ();
 assign y = n2;
endmodule
