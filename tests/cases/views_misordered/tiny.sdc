create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 400 [get_ports {s_axis_tdata[*]}]
set_output_delay -clock clk 500 [get_ports m_axis_tvalid]
