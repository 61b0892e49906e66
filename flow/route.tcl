# Detailed routing on the global route's guides
source flow/$::env(DESIGN).cfg.tcl
source flow/$::env(DESIGN).route.cfg.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)
read_db $out/5_grt.odb
if {![grt::have_routes]} {
  error "$out/5_grt.odb holds no global route"
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer

# A level may bound the router's iterations, so that a run ends with its violations listed rather than
# running on. The count left is in the summary and the violation report.
set route_arguments {}
if {[info exists route_end_iteration]} {
  lappend route_arguments -droute_end_iter $route_end_iteration
}
detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_arguments

set violations [drt::detailed_route_num_drvs]
set summary [open $out/route_summary.rpt w]
puts $summary "$::env(DESIGN) detailed route: $violations violations"
close $summary

write_db $out/5_route.odb
