# Placement: global (timing driven), scan stitching, electrical repair, legalization
source flow/setup.tcl
source flow/$design.cfg.tcl
load_design $out/2_scan.odb
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# Global placement.
# The timing-driven mode runs a rebuffering pass over every driver. On the lane it covered a fifth of
# 70,000 pins in 12 minutes, so the lane places for wire length alone.
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density {*}$place_arguments
} else {
  global_placement -density $place_density {*}$place_arguments
}

# Scan chains
source flow/stitch.tcl

# Port buffers and electrical repair.
# test_mode and scan_en are held by case analysis in both modes, so buffer_ports leaves them to repair_design.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# repair_design leaves a net alone while case analysis holds it, which would leave the scan_en port driving
# every scan flop and test_mode every clock gate's test enable and reset bypass (1.8 ns of slew in the lane,
# 26.7 ns in the top). The cases are lifted for the repair, so both nets get buffer trees like any other.
set held_ports [get_ports {scan_en test_mode}]
unset_case_analysis $held_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $held_ports

# Legalization
detailed_placement {*}$legalize_arguments
optimize_mirroring
check_placement -verbose
global_connect

write_db $out/3_place.odb
write_def $out/3_place.def

# Reports
estimate_parasitics -placement
source flow/report.tcl

# The stage fails on an unconstrained endpoint, an unclocked register or an unpowered cell
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock > $out/check_setup.rpt
if {[file size $out/check_setup.rpt] > 0} {
  error "check_setup: [string trim [read [open $out/check_setup.rpt]]]"
}
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unpowered }
  }
}
if {$unpowered} {
  error "$unpowered supply pins are not connected"
}
