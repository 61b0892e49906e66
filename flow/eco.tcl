# Engineering change on the routed database: threshold-voltage swaps, timed on the block's own extracted
# wires. A cell on a failing path takes the faster or slower flavor of the same footprint, so that no wire
# moves and no net is routed again:
# 1. setup at SS: cells of each failing path, hold cells first, take a faster flavor;
# 2. hold at FF: cells of each failing path take a slower flavor;
# 3. slew at SS: the driver of each pin over the limit, less the settings' margin, takes a faster flavor.
# A swap stands only if the other corner's check through the cell keeps its target.
# Repairs that add cells (hold buffers, slew repair, a buffer for far clock pins) need the changed nets
# routed again. This router, given the routed database with those nets' wires removed, assigned tracks
# to every net and ran its first iteration at the pace of a full route (about 35 minutes on the lane), so
# they are left to the stages before the route.
set corners {ss tt ff}
source flow/corners.tcl
source flow/stage_report.tcl
source flow/$design.cfg.tcl
source flow/$design.route.cfg.tcl
source flow/$design.eco.cfg.tcl
load_design $out/5_route.odb
set_dont_use $dont_use
set summary [open $out/eco_summary.rpt w]

# Parasitics of the routed wires, extracted in a session of its own (flow/extract.tcl), so that the
# database written here keeps the router's wires.
set spef $out/5_route_extracted.spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
puts $summary "$design engineering change, on the routed database's extracted parasitics"
puts $summary "  before:"
report_slack $summary

# The faster or slower flavor of a cell, where the kit has one: R, L and SL, from slow to fast.
proc vt_neighbour {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} { return "" }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set name $stem[lindex $order $index]
  if {[get_lib_cells -quiet */$name] eq ""} { return "" }
  return $name
}
# Worst slack of a check through the cell's output pins at one corner
proc slack_through {inst corner delay} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach end [find_timing_paths -scenes $corner -path_delay $delay -through $pin -group_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
    }
  }
  return $worst
}
proc endpoint_slack {pin corner delay} {
  set ends [find_timing_paths -scenes $corner -path_delay $delay -to $pin -group_path_count 1]
  if {![llength $ends]} { return 1e30 }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
# A cell that drives a clock net moves the arrival of every register behind it, on paths that do not pass
# through the cell and that slack_through does not see, so clock cells keep their flavor. In trials on the
# top's routed database with the early lane views (setup at SS -38.0 ps on 110 endpoints, hold at FF -15.2 ps
# on 87 before), the hold step swapped 157 cells with the clock buffers on the paths and left hold at
# -22.6 ps on 130 endpoints; without them it swapped 68 and left setup at -21.6 ps on 54 and hold at -11.7 ps
# on 61.
# The rx inputs' delay lines keep their flavor too: their SS-to-FF ratio is what opens the rx window
# (flow/rx_delay.tcl), and they are marked do-not-touch.
proc kept {inst} {
  return [expr {[drives_clock $inst] || [[sta::sta_to_db_inst $inst] isDoNotTouch]}]
}
proc drives_clock {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
# Swaps along each failing path, the cells with the longest delay first, until the endpoint meets its
# target. Every swap is undone if the other check through the cell falls below its own target.
proc swap_paths {corner delay target direction other_corner other_delay other_target} {
  set swaps 0
  set unmet 0
  # The paths are read out in full before any swap: a swap updates the timing, and the search's path objects
  # do not survive it (the timer stopped on an assertion and on a fault when they were read after a swap)
  set paths {}
  foreach end [find_timing_paths -scenes $corner -path_delay $delay -slack_max $target \
      -group_path_count 100000 -endpoint_path_count 1] {
    set cells {}
    # Hold cells first, since they carry the longest delays
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_property $pin direction] ne "output" || [kept $inst]} continue
      if {[string match HB* [get_property $inst ref_name]]} {
        set cells [linsert $cells 0 $inst]
      } else {
        lappend cells $inst
      }
    }
    lappend paths [list [$end pin] $cells]
  }
  foreach entry $paths {
    lassign $entry endpoint cells
    set slack [endpoint_slack $endpoint $corner $delay]
    foreach inst $cells {
      if {$slack >= $target} break
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      set other [vt_neighbour $master $direction]
      if {$other eq ""} continue
      set before_other [slack_through $inst $other_corner $other_delay]
      replace_cell $inst $other
      set after_other [slack_through $inst $other_corner $other_delay]
      if {$after_other < $other_target && $after_other < $before_other} {
        replace_cell $inst $master
        continue
      }
      incr swaps
      set slack [endpoint_slack $endpoint $corner $delay]
    }
    if {$slack < $target} { incr unmet }
  }
  return [list $swaps $unmet [llength $paths]]
}
set vt_summary {}
if {[info exists eco_setup_target]} {
  lassign [swap_paths ss max $eco_setup_target faster ff min $eco_hold_target] swaps unmet ends
  lappend vt_summary [format "  setup at SS: %d swaps to a faster flavor on %d endpoints under %.1f ps, %d still under" \
    $swaps $ends $eco_setup_target $unmet]
  lassign [swap_paths ff min $eco_hold_target slower ss max $eco_setup_target] swaps unmet ends
  lappend vt_summary [format "  hold at FF: %d swaps to a slower flavor on %d endpoints under %.1f ps, %d still under" \
    $swaps $ends $eco_hold_target $unmet]
}


# 3. Slew at SS. Pins within the margin of the Liberty limit are found from report_check_types, whose
# violators are read with the limit lowered by the margin.
proc swap_slew {margin hold_target} {
  set swaps 0
  set unmet 0
  set drivers {}
  set_max_transition [expr {$::eco_slew_limit * (1.0 - $margin / 100.0)}] [current_design]
  tee -quiet -variable report {report_check_types -max_slew -violators}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver ""
      foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set driver $candidate
      }
    }
    if {$driver eq "" || [kept [$driver instance]]} continue
    dict set drivers [get_full_name [$driver instance]] [$driver instance]
  }
  dict for {name inst} $drivers {
    set master [get_property $inst ref_name]
    set changed 0
    while 1 {
      set other [vt_neighbour $master faster]
      if {$other eq ""} break
      set before_other [slack_through $inst ff min]
      replace_cell $inst $other
      set after_other [slack_through $inst ff min]
      if {$after_other < $hold_target && $after_other < $before_other} {
        replace_cell $inst $master
        break
      }
      set master $other
      incr swaps
      set changed 1
    }
    if {!$changed} { incr unmet }
  }
  return [list $swaps [dict size $drivers] $unmet]
}
if {[info exists eco_slew_margin]} {
  lassign [swap_slew $eco_slew_margin $eco_hold_target] swaps drivers unmet
  lappend vt_summary [format "  slew at SS: %d swaps to a faster flavor on %d drivers within %d%% of the limit, %d left as they were" \
    $swaps $drivers $eco_slew_margin $unmet]
}

foreach line $vt_summary { puts $summary $line }
write_db $out/5_eco.odb
puts $summary "  after:"
report_slack $summary
close $summary
