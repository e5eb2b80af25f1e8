# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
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
# The scan enable is timed as a data input at its budget rather than held high, so that the
# enable tree to every SE pin and clock gate test enable is timed against the shift clock, and
# the clock passes every gate (a gate whose test enable is held at 1 passes no rising edge in
# the timer, which would leave its registers untimed).

# The tester holds the reset inactive for the whole shift, so no reset path is timed in this mode.
set_case_analysis 1 [get_ports rst_n]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers, as in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN CHAINS
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FRONT END (s_axis)
set_input_delay {*}$outside -max 2000 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_output_delay {*}$outside -max 2000 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# CONTROLLER (m_axis)
set_input_delay {*}$outside -max 2000 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 2000 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# RESET AND ENABLE
set_input_delay {*}$outside -max 2000 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en}]
