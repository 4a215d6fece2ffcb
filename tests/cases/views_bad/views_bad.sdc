# Small block for the view checks' bad cases (ps, fF)

create_clock -name clk -period 640 [get_ports clk]
set_clock_uncertainty -setup 19 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_input_delay -clock clk -max 200 [get_ports {en d[*]}]
set_input_delay -clock clk -min 25 [get_ports {en d[*]}]
set_output_delay -clock clk -max 200 [get_ports {q[*]}]
set_output_delay -clock clk -min 0 [get_ports {q[*]}]
