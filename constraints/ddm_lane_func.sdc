# ddm_lane, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Mode
# Functional mode leaves every clock gate to its own enable
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional input
set_case_analysis 0 [get_ports scan_en]

# clk_dsp
create_clock -name clk_dsp -period 1176 [get_ports clk_dsp]
set_clock_uncertainty -setup 35 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set data_inputs [get_ports {rx_* cfg_* buf_* rst_n test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_dsp]
set_load 10 [all_outputs]

# Lane inputs from the FEC decoder, timed against the lane's own clock pin (specification, Budgets).
# At the top pin the budgets are 765 ps (setup) and 120 ps (hold) against the clock there. The top feeds each
# input through at most 60 ps at SS and at least 15 ps at FF, and brings the clock to the lane pin at least
# 195 ps after its own pin at SS and at most 235 ps after it at FF, all with their derates. That leaves
# 765 + 60 - 195 = 630 ps and 120 + 15 - 235 = -100 ps against the lane pin. The hold delay is all in the
# lane, in a delay line beside the input pins (flow/rx_delay.tcl).
set rx_ports [get_ports {rx_amp[*] rx_sign[*] rx_valid}]
set_input_delay -clock clk_dsp -max 630 $rx_ports
set_input_delay -clock clk_dsp -min -100 $rx_ports

# Top-side clk_dsp registers.
# The top balances its clk_dsp flops to the lane's mean register arrival, so these budgets count from it.
# rst_n gets the shorter budget, since the lane still has to spread it over every register.
set lane_clock [at_mean_arrival clk_dsp]
set_input_delay {*}$lane_clock -max 470 [get_ports {cfg_* buf_*}]
set_input_delay {*}$lane_clock -min 20 [get_ports {cfg_* buf_*}]
set_input_delay {*}$lane_clock -max 300 [get_ports rst_n]
set_input_delay {*}$lane_clock -min 20 [get_ports rst_n]
set_output_delay {*}$lane_clock -max 470 [get_ports sts_*]
set_output_delay {*}$lane_clock -min 0 [get_ports sts_*]

# SRAM write port.
# The SRAM clock pins lead the lane flops by about 100 ps at SS, so we take that from the write budget.
set_output_delay {*}$lane_clock -max 500 [get_ports wr_*]
set_output_delay {*}$lane_clock -min 0 [get_ports wr_*]

# Scan ports.
# SI is checked whatever scan_en holds, so the chain ends keep the budgets of the other top-side ports.
set_input_delay {*}$lane_clock -max 470 [get_ports scan_in[*]]
set_input_delay {*}$lane_clock -min 20 [get_ports scan_in[*]]
set_output_delay {*}$lane_clock -max 470 [get_ports scan_out[*]]
set_output_delay {*}$lane_clock -min 0 [get_ports scan_out[*]]
