# flat_top (ps, fF)
create_clock -name clk_dsp -period 1176 [get_ports clk_dsp]
set_clock_uncertainty -setup 35 [get_clocks clk_dsp]
create_clock -name clk_otn -period 1428 [get_ports clk_otn]
set_clock_uncertainty -setup 43 [get_clocks clk_otn]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk_dsp -max 300 [get_ports d]
set_input_delay -clock clk_dsp -min 50 [get_ports d]
set_output_delay -clock clk_dsp -max 300 [get_ports q]
set_output_delay -clock clk_dsp -min 0 [get_ports q]
# d also reaches a clk_otn flop, which is not a real crossing in this case
set_false_path -from [get_clocks clk_dsp] -to [get_clocks clk_otn]
