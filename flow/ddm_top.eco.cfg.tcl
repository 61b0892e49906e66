# ddm_top engineering change on the routed database (flow/eco.tcl)

# Setup at SS and hold at FF (ps)
set eco_setup_target 5
set eco_hold_target 3
# Slew at SS: drivers of pins within 10% of the Liberty limit (320 ps) take a faster flavor, and repair_design
# buffers what is left. The fourth full pass's swaps left 2 pins over, the worst at 344.7 ps.
set eco_slew_limit 320
set eco_slew_margin 10
set eco_repair_design 1

# Clock tree. The fourth full pass left 22 clock pins over sign-off's 60 ps at TT: registers at the end of
# leaf wires of up to 145 um (168.9 ps at g_cfg_copy[0].u_cfg_copy/q_reg[9]/CLK), and the eight lane pins
# (64.5 to 82.8 ps), each 39 um from its spine buffer on a net shared with two SRAM write clocks.
# A register pin farther than this from its leaf moves to a nearer leaf of its tree (um), a tree wire slower
# than this at SS gets a repeater halfway (ps), and each lane pin gets a buffer of its own beside it, the same
# for all eight, so that the lanes stay balanced against each other.
set eco_clock_sink_distance 40
# The scan chains' lock-up latches too (up to 107.3 ps at TT on u_scan_io/g_chain[48].u_lockup/latch/CLK)
set eco_clock_latches 1
set eco_clock_wire_delay 35
set eco_clock_pin_buffers {u_lane*/clk_dsp}
set eco_clock_pin_buffer BUFx16f_ASAP7_75t_SL
# The designed parts of the trees (flow/clock_spine.tcl, flow/sram_clocks.tcl), which the repairs leave alone
set eco_clock_kept {*lane_spine_* *lane_write_clock_buf_* *sram_read_clock_buf_* *register_delay* *test_trunk* *test_branch_* *test_entry*}

# Hold buffers where hold still misses, in each mode, to this margin (ps), at most this share of the cells (%).
# In shift the held configuration from clk_apb registers into clk_dsp ones missed by 48.5 ps at FF on 145
# endpoints in the fourth full pass, since all three trees run on clk_test there.
set eco_hold_margin 8
set eco_hold_buffer_percent 5
# Delay cells ahead of each endpoint that misses hold in shift, at most this many an endpoint
set eco_shift_hold_cell HB4xp67_ASAP7_75t_L
set eco_shift_hold_cells 8
# The nets of cells this close to a new or resized cell are routed again too (um, across and along the rows)
set eco_route_halo {2.0 0.54}
# Pin access: empty sites on each side of a new or resized cell (see flow/eco.tcl); the router stopped on a
# pin without access point beside a new cell (DRT-1231) 95 minutes into the first engineering change
set eco_cell_padding 2
