# ddm_top engineering change on the routed database (flow/eco.tcl)

# Setup at SS and hold at FF (ps)
set eco_setup_target 5
set eco_hold_target 3
# Slew at SS: drivers of pins within 10% of the Liberty limit (320 ps) take a faster flavor. The fourth full
# pass's swaps left 2 pins over, the worst at 344.7 ps.
set eco_slew_limit 320
set eco_slew_margin 10

# The stage changes flavors only, as on the lane. The clock pins' own buffers, the lane pins' buffers and the
# hold repair now stand in the tree and global-route stages, and each cell that this stage added had the
# router stop on a pin without access point or go over the whole level again.
# The nets of cells this close to a new or resized cell are routed again too (um, across and along the rows)
set eco_route_halo {2.0 0.54}
