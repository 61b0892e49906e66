# ddm_lane engineering change on the routed database (flow/eco.tcl)

# Setup at SS and hold at FF (ps). The final stage of the second full pass missed setup by 18.1 ps on 13
# rx inputs, whose delay lines of hold cells carry the slack that a faster flavor takes back, and hold by
# 0.6 ps on 2 scan inputs.
set eco_setup_target 5
set eco_hold_target 3
# Slew at SS: drivers of pins within 10% of the Liberty limit (320 ps). The final stage left 45 pins over,
# the worst at 383 ps on the write port's long nets.
set eco_slew_limit 320
set eco_slew_margin 10

# Clock tree. The fourth full pass's tree gave a register 86 um from its leaf (clock-pin slew 72.3 ps at TT,
# at most 60), and one leaf's input wire of 113 um carried 58.9 ps at SS, so that its 6 registers came
# 15.9 ps after every other register of the lane (skew 94.5 ps, at most 80) and missed hold at FF by 9.0 ps.
# A register pin farther than this from its leaf moves to a nearer leaf of its tree (um), and a tree wire
# slower than this at SS gets a repeater halfway (ps).
set eco_clock_sink_distance 40
set eco_clock_wire_delay 35
# Hold buffers where hold still misses, to this margin (ps): flat timing at the top reads hold inside a lane
# 4 to 6 ps worse than the lane alone. At most this share of the lane's cells (%).
set eco_hold_margin 8
set eco_hold_buffer_percent 2
# The nets of cells this close to a new or resized cell are routed again too (um, across and along the rows)
set eco_route_halo {2.0 0.54}
# Pin access over every cell before the route
set eco_pin_access 1
# Empty sites on each side of a new or resized cell
set eco_cell_padding 2
