# CLOCK
# One layout serves two speed grades, 1.2 GHz (833 ps) and 1.0 GHz (1000 ps). The period comes
# from the run's settings, so both grades read this file.
create_clock -name clk -period $::env(PERIOD) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have one typical view for every corner, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# MODE
# Functional mode holds the scan enable low, which also leaves every clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_load 4 [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the registers, because the front end and
# the controller hang on the same tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# FRONT END (s_axis)
set_input_delay {*}$outside -max 400 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# CONTROLLER (m_axis)
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 500 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# RESET AND SCAN
set_input_delay {*}$outside -max 400 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
