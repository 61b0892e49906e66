# Hand-off views of a block for one corner: Liberty, and at SS the abstract LEF.
# A session loads one corner only. With several, every view took the slow clock-to-output.
# VIEW_SOURCE 6_final (the default) reads the routed block with its extracted parasitics. 4_cts gives the
# early views, from the clock-tree database with placement estimates, which the top is built on while the
# lane is routed. VIEWS_DIR is where they go.
set corner $::env(CORNER)
set corners [list $corner]
source flow/corners.tcl
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
if {$source ni {6_final 4_cts}} {
  error "VIEW_SOURCE $source: views come from 6_final or 4_cts"
}
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $out}]
file mkdir $views
read_db $out/$source.odb

# Constraints without port drivers.
# write_timing_model counts a port's driving cell into every arc of the model, and the top adds its own.
set channel [open $::env(SDC_FUNC)]
set constraints [read $channel]
close $channel
regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $constraints {} constraints
if {[string match *set_driving_cell* $constraints]} {
  error "$::env(SDC_FUNC): a set_driving_cell that spans lines is left in the views' constraints"
}
set views_sdc $views/${design}_views.sdc
set channel [open $views_sdc w]
puts -nonewline $channel $constraints
close $channel

set ::clock_tree_built 1
read_constraints $views_sdc
set_propagated_clock [all_clocks]
if {$source eq "6_final"} {
  read_spef $out/6_final_$corner.spef
} else {
  source flow/$design.route.cfg.tcl
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Input checks with the block's on-chip variation.
# write_timing_model leaves the derates out (a view written with the SDC's derates and one written without
# them were equal byte for byte), and the top derates only the view's delay arcs, never its checks. So the
# top read the rx inputs' setup 54 ps and hold 30 ps better than flat timing, by 5% of each input's internal
# data delay and clock latency. Each input's setup and hold constraint takes the difference between its
# slack with and without the derates, for each data edge.
proc input_slacks {} {
  set slacks [dict create]
  foreach port [get_ports -filter "direction == input"] {
    dict set slacks [get_full_name $port] [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      get_property $port $property
    }]
  }
  return $slacks
}
set derated [input_slacks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain [input_slacks]
set lib $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib

set channel [open $lib]
set lines [split [read $channel] "\n"]
close $channel
set written {}
set port ""
set check ""
set corrected 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
    set check ""
  } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {^\s*timing_type : } $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    if {![dict exists $derated $port]} { error "views: $port has a $check check but is not an input" }
    set index [expr {($check eq "setup" ? 0 : 2) + ($edge eq "rise" ? 0 : 1)}]
    set with [lindex [dict get $derated $port] $index]
    set without [lindex [dict get $plain $port] $index]
    if {![string is double -strict $with] || ![string is double -strict $without] || abs($with) > 1e6} {
      error "views: $port has a $check check but no $edge slack ($with, $without)"
    }
    set shift [expr {$without - $with}]
    if {$shift < 0} { error "views: the derates made $port's $check slack better by [expr {-$shift}] ps" }
    set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
    incr corrected
  }
  lappend written $line
}
if {$corrected == 0} { error "views: no input check in $lib" }
set channel [open $lib w]
puts -nonewline $channel [join $written "\n"]
close $channel
puts "views: $corrected input constraints of $lib take the block's derates"
# The abstract's obstructions cover each occupied layer over the block's whole outline. write_abstract_lef
# bounds them by the shapes, so a routed block's reach its core margin and an early one's do not, and the
# top would be placed on one abstract and finished on another.
if {$corner eq "ss"} {
  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  # The outline is inset by one rail width (18 nm) at its south and north edges. The top's rails run along
  # those edges, half over the lane, and a full outline shorted them (9 nm of overlap); the lane's own
  # shapes stand at least 31 nm inside.
  set die [[ord::get_db_block] getDieArea]
  set rail [ord::microns_to_dbu 0.018]
  set outline [format "RECT  %g %g %g %g ;" {*}[lmap value [list [$die xMin] [expr {[$die yMin] + $rail}] \
    [$die xMax] [expr {[$die yMax] - $rail}]] {
    ord::dbu_to_microns $value
  }]]
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set in_obs 0
  set rects 0
  set written {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^\s*RECT\s} $line]} {
      set line "     $outline"
      incr rects
    } elseif {$in_obs && [regexp {^\s*POLYGON} $line]} {
      error "views: obstruction shape that is not a rectangle in $lef: $line"
    }
    lappend written $line
  }
  if {$rects == 0} { error "views: no obstruction in $lef" }
  set channel [open $lef w]
  puts -nonewline $channel [join $written "\n"]
  close $channel
  puts "views: $rects obstructions set to the outline, $outline"
}
