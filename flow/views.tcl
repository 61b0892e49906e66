# Hand-off views of a routed block for one corner: Liberty, and at SS the abstract LEF.
# A session loads one corner only. With several, every view took the slow clock-to-output.
set corner $::env(CORNER)
set corners [list $corner]
source flow/corners.tcl
read_db $out/6_final.odb

# Constraints without port drivers.
# write_timing_model counts a port's driving cell into every arc of the model, and the top adds its own.
set channel [open $::env(SDC_FUNC)]
set constraints [read $channel]
close $channel
regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $constraints {} constraints
if {[string match *set_driving_cell* $constraints]} {
  error "$::env(SDC_FUNC): a set_driving_cell that spans lines is left in the views' constraints"
}
set views_sdc $out/${design}_views.sdc
set channel [open $views_sdc w]
puts -nonewline $channel $constraints
close $channel

set ::clock_tree_built 1
read_constraints $views_sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
