module tiny_top (clk,
    m_axis_tvalid,
    s_axis_tdata);
 input clk;
 output m_axis_tvalid;
 input [1:0] s_axis_tdata;

 DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk),
    .D(s_axis_tdata[0]),
    .QN(m_axis_tvalid));
 FILLER_ASAP7_75t_R FILLER_0_0 ();
endmodule
