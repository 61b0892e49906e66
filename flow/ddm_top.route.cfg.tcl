# ddm_top settings from the clock tree on, kept apart so that a change reruns no stage before it

# Clock tree
set clock_wire_layer M5
set clock_buffers BUFx12_ASAP7_75t_SL
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_tree_arguments {}
# Sign-off allows 60 ps at clock pins at TT, about 0.8 of SS; the third full pass left 29 clk_otn pins at
# up to 190 ps at TT
set clock_slew_target 50
# The lanes' clk_dsp spine (flow/clock_spine.tcl): buffers in the strip, this far east of the lane pins (um)
set spine_buffer BUFx16f_ASAP7_75t_SL
set spine_offset 1.5
# The top's register tree is delayed by a chain of these to the lanes' registers: each lane pin's arrival
# plus the lane's mean register arrival at SS from its pin, 338.2 ps in the lane's final report (run record
# Second full pass), at most this many buffers
set spine_delay_buffer BUFx12_ASAP7_75t_SL
set lane_clock_latency 338
set register_delay_limit 30
# Buffers on each clk_test branch into a clock multiplexer, at most (flow/clock_spine.tcl)
set test_branch_limit 40
# The scan entry registers come at most this long before the trees' registers in shift (ps at SS), against
# sign-off's 500 ps between registers on port paths and the mean arrival
set test_entry_limit 420
# Repeaters on the clk_test trunk from the south pin to the multiplexers at mid-height, this far apart (um)
set test_trunk_step 100
set setup_margin 0
set hold_margin 10
set hold_cells {*/HB*xp67_ASAP7_75t_*}
set hold_buffer_percent 50
# SRAM read clocks join the clk_otn tree at least this many buffer levels above the leaves of the registers
# that launch into them
set sram_clock_levels 3

# Routing
set min_clock_route_layer M4
# The vertical layers M3, M5 and M7 carry every top wire that runs along the lanes. With 0.25 on every
# layer the global route overflowed by 116 at lane 4's east edge, with 0.15 on those three by none.
set layer_adjustments {M2 0.25 M3 0.15 M4 0.25 M5 0.15 M6 0.25 M7 0.15}
# With the tree's non-default rules the global route restarted 16 times without an end (GRT-0273)
set clock_ndr 0
# The router's iterations are bounded as in the lane; what remains is listed in route_drc.rpt
set route_end_iteration 12

# Final
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
