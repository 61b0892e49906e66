# ddm_top settings, by stage

# Floorplan
set core_utilization 0.52
set lane_pitch 78.0
set lane_count 8
set core_margin 2.16
set feed_column 2.16
set lane_keepout 1.08
# The strip's width is set by its vertical wiring, not by its cell area. The lanes block M1 to M6, so every
# vertical top wire runs beside them. Global route with three congestion iterations overflowed by 110,825
# with the strip at 52% (11.6 um), by 20,843 with an 8.3 um routing channel without rows beside that strip
# (all of it around the output select at mid-height), and by 95 with a strip of rows 19.9 um wide.
set strip_min_width 19.926
set band_rows 8
# Rows run up to the macros. The keep-outs are placement blockages on the sides that need them.
set row_halo 0.0
set sram_keepout 1.62
set pin_layer_side M4
set pin_layer_otuc M6
set pin_layer_edge M7
set pin_sides {
  rx_* west
  otuc_* east clk_otn east clk_dsp east
  apb_* north sts_* north clk_apb north rst_apb_n north scan_out* north
  scan_in* south test_mode south scan_en south clk_test south rst_dsp_n south rst_otn_n south
}

# Power grid
set supply_pin_layer M9
set bump_pitch 50.0

# Scan: the top's own chains by clock, after the lanes' 192
set scan_chains 12
set chain_groups {clk_dsp 192 195 clk_otn 196 201 clk_apb 202 203}
set max_chain_length 500

# Placement
# Electrical repair aims below the Liberty limits (320 ps of slew at SS, which sign-off also takes), since
# the routed wires come out longer than the estimates: the third full pass left pins up to 336 ps in the lane
# and 399 ps in the top with repair aimed at the limit itself.
set slew_margin 20
set cap_margin 10
# Timing-driven net weights, set at an overflow of 0.3, threw the spread back to 0.76, and the placer did not
# settle again within its 5000 iterations. The top places for wire length, as the lane does.
set place_timing_driven 0
set place_density 0.50
# The free area is a set of thin strips between fixed blocks. The density penalty must grow slowly there,
# or the placer diverges.
set place_arguments {-max_phi_coef 1.02}
# A few cells stay in the channels after global placement. They may travel the channel's length to a row.
set legalize_arguments {-max_displacement {400 100}}

# Routing
set min_route_layer M2
set max_route_layer M7
