# ddm_lane settings, by stage

# Floorplan
set core_utilization 0.58
set lane_pitch 78.0
set lane_rows 248
set core_margin_x 1.08
set core_margin_y 0.27
set pin_layer M4
set row_halo 2.0

# Power grid
set supply_pin_layer M6

# Scan
set scan_chains 24
# One chain for each scan_in port of the netlist
set chain_groups {clk_dsp 0 all}
set max_chain_length 500

# Placement
# Electrical repair aims below the Liberty limits (320 ps of slew at SS, which sign-off also takes), since
# the routed wires come out longer than the estimates: the third full pass left pins up to 336 ps in the lane
# and 399 ps in the top with repair aimed at the limit itself.
set slew_margin 20
set cap_margin 10
set place_timing_driven 0
# The first two detailed routes stalled on pin access in their first pass (30,177 and about 15,000
# violations). The placer now spreads the cells close to the lane's utilization, where 0.68 let them
# cluster, and inflates cells where its routing estimate finds congestion, as the platform's stock flow does.
set place_density 0.62
set place_arguments {-routability_driven}
set legalize_arguments {}

# Routing
set min_route_layer M2
set max_route_layer M6
