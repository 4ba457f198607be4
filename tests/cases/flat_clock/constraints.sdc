# Made-up top, functional mode

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock clk -max 400 [get_ports d]
set_input_delay -clock clk -min 200 [get_ports d]
set_output_delay -clock clk -max 400 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
