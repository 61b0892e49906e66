# hold_buffers_heavy (ps, fF)
create_clock -name clk_dsp -period 1176 [get_ports clk_dsp]
set_clock_uncertainty -setup 35 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk_dsp -max 300 [get_ports d]
set_input_delay -clock clk_dsp -min 50 [get_ports d]
set_output_delay -clock clk_dsp -max 300 [get_ports q]
set_output_delay -clock clk_dsp -min 0 [get_ports q]
