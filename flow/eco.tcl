# Engineering change on the routed database, timed on the block's own extracted wires. A session reads one
# mode's constraints (ECO_MODE).
# shift: lists the endpoints that miss hold in scan shift, with the delay each needs at each corner, and
#        changes nothing. All three trees run on clk_test there, so paths between them get hold checks that
#        the functional mode does not have.
# func:  1. setup at SS and hold at FF by threshold-voltage swaps, which move no wire;
#        2. the clock tree: a register's clock pin far from its leaf buffer moves to the nearest leaf of the
#           same tree that is no later, a tree wire slower than the settings allow gets a repeater, and the
#           clock pins that the settings name get a buffer each;
#        3. slew: the drivers of pins near the limit take a faster flavor, and where the settings ask,
#           repair_design buffers what is left;
#        4. hold: delay cells ahead of each endpoint that the shift session listed, then hold buffers from
#           repair_timing where functional hold still misses.
#        Cells that are new or changed in size are legalized with every other cell held in place; the nets
#        whose pins changed lose their wires, and the global and detailed routers route them again, once.
set corners {ss tt ff}
source flow/corners.tcl
source flow/stage_report.tcl
source flow/$design.cfg.tcl
source flow/$design.route.cfg.tcl
source flow/$design.eco.cfg.tcl
set mode $::env(ECO_MODE)
if {$mode ni {func shift}} { error "ECO_MODE $mode: the modes are func and shift" }
set shift_list $out/eco_shift_hold.txt
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set summary [open $out/eco_$mode.rpt w]

# Parasitics of the routed wires, extracted in a session of its own (flow/extract.tcl), so that the
# database written here keeps the router's wires. Nets made or changed here have none until the final
# stage extracts them.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
puts $summary "$design engineering change in $mode mode, on the routed database's extracted parasitics"
puts $summary "  before:"
report_slack $summary

# Shift: the hold misses within the margin, and the delay that each endpoint needs at each corner (ps)
if {$mode eq "shift"} {
  set needs [dict create]
  foreach corner $corners {
    foreach end [find_timing_paths -scenes $corner -path_delay min -slack_max $eco_hold_margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      dict set needs [get_full_name [$end pin]] $corner [expr {$eco_hold_margin - [sta::time_sta_ui [$end slack]]}]
    }
  }
  set channel [open $shift_list w]
  dict for {pin by_corner} $needs {
    puts $channel [list $pin {*}[lmap corner $corners { expr {[dict exists $by_corner $corner] ? [dict get $by_corner $corner] : 0.0} }]]
  }
  close $channel
  puts $summary [format "  hold in shift: %d endpoints within %.1f ps, listed for the functional session" [dict size $needs] $eco_hold_margin]
  close $summary
  exit
}

# Routing layers as in the global route stage. From here the incremental global router follows each
# change to the database.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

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
# The same at the worst of the loaded corners. The lane's clock skew is widest at SS, so a swap that keeps
# hold at FF can still break it there.
proc worst_slack_through {inst delay} {
  return [tcl::mathfunc::min {*}[lmap corner $::corners { slack_through $inst $corner $delay }]]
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
# The check that a swap must not break: hold at every corner, setup at its own
proc other_slack {inst corner delay} {
  if {$delay eq "min"} { return [worst_slack_through $inst min] }
  return [slack_through $inst $corner $delay]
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
      set before_other [other_slack $inst $other_corner $other_delay]
      replace_cell $inst $other
      set after_other [other_slack $inst $other_corner $other_delay]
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
      set before_other [worst_slack_through $inst min]
      replace_cell $inst $other
      set after_other [worst_slack_through $inst min]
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
set steps {}
if {$mode eq "func" && [info exists eco_setup_target]} {
  lassign [swap_paths ss max $eco_setup_target faster ff min $eco_hold_target] swaps unmet ends
  lappend steps [format "  setup at SS: %d swaps to a faster flavor on %d endpoints under %.1f ps, %d still under" \
    $swaps $ends $eco_setup_target $unmet]
  foreach corner {ff tt ss} {
    lassign [swap_paths $corner min $eco_hold_target slower ss max $eco_setup_target] swaps unmet ends
    lappend steps [format "  hold at %s: %d swaps to a slower flavor on %d endpoints under %.1f ps, %d still under" \
      [string toupper $corner] $swaps $ends $eco_hold_target $unmet]
  }
}

# Cells by footprint and nets as they stand after the swaps. A flavor (R, L, SL) keeps a cell's footprint and
# pins, so a swap later in the stage does not count as a changed cell either.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    dict set masters [$inst getName] $footprint
  }
  return $masters
}
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] $footprint {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set masters_before [cell_masters]
set pins_before [net_pins]

# 2. Clock tree (flow/clock_repair.tcl), on the extracted timing of the routed wires
source flow/clock_repair.tcl
if {$mode eq "func" && [info exists eco_clock_sink_distance]} {
  lappend steps {*}[clock_repair $eco_clock_sink_distance $eco_clock_wire_delay $clock_buffers eco_clock \
    [expr {[info exists eco_clock_kept] ? $eco_clock_kept : {}}] \
    [expr {[info exists eco_clock_latches] && $eco_clock_latches}]]
}

# A buffer beside each clock pin that the settings name, which then drives that pin alone: a macro's clock
# pin at the end of a shared net's wire sees that wire's slew
if {$mode eq "func" && [info exists eco_clock_pin_buffers]} {
  set master [[ord::get_db] findMaster $eco_clock_pin_buffer]
  set index 0
  foreach pin [get_pins $eco_clock_pin_buffers] {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set buffer [odb::dbInst_create $block $master eco_pin_buffer$index]
    $buffer setLocation [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block eco_pin_net$index]
    $net setSigType CLOCK
    set old [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend steps "  clock: buffer [$buffer getName] beside [get_full_name $pin]"
    incr index
  }
}

# 3. Slew at SS: flavor swaps, then buffers and sizes from repair_design for what is left within the margin
if {$mode eq "func" && [info exists eco_slew_margin]} {
  lassign [swap_slew $eco_slew_margin $eco_hold_target] swaps drivers unmet
  lappend steps [format "  slew at SS: %d swaps to a faster flavor on %d drivers within %d%% of the limit, %d left as they were" \
    $swaps $drivers $eco_slew_margin $unmet]
  set_max_transition $eco_slew_limit [current_design]
  if {[info exists eco_repair_design] && $eco_repair_design} {
    set count [llength [get_cells *]]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    lappend steps [format "  slew at SS: repair_design %+d cells" [expr {[llength [get_cells *]] - $count}]]
  }
}

# 4. Hold.
# Delay cells ahead of each endpoint that misses hold in shift, one at a time until the data arrives late
# enough at FF, the fastest corner, where the shift session found the largest need; a cell's delay is larger
# at TT and SS. The functional timing of these paths is read after each cell.
proc earliest_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}
if {$mode eq "func" && [file exists $shift_list]} {
  set channel [open $shift_list]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set master [[ord::get_db] findMaster $eco_shift_hold_cell]
  if {$master eq "NULL"} { error "eco: no cell $eco_shift_hold_cell" }
  set added 0
  set short 0
  set index 100000
  foreach line $lines {
    lassign $line name - - need
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set start [earliest_arrival $pin]
    set cells 0
    while {[earliest_arrival $pin] - $start < $need && $cells < $eco_shift_hold_cells} {
      # Named as the hold repair names its buffers (hold and a number), which the hold-buffer reports count
      while {[$block findInst hold$index] ne "NULL"} { incr index }
      set cell [odb::dbInst_create $block $master hold$index]
      $cell setLocation {*}[[$iterm getInst] getLocation]
      $cell setPlacementStatus PLACED
      set net [odb::dbNet_create $block hold_net$index]
      set old [$iterm getNet]
      $iterm disconnect
      [$cell findITerm A] connect $old
      [$cell findITerm Y] connect $net
      $iterm connect $net
      # A cell that takes the endpoint's functional setup at SS below its target comes out again
      if {[endpoint_slack $pin ss max] < $eco_setup_target} {
        $iterm disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        $iterm connect $old
        break
      }
      incr cells
    }
    incr added $cells
    if {[earliest_arrival $pin] - $start < $need} { incr short }
  }
  lappend steps [format "  hold in shift: %d delay cells on %d endpoints, %d still short of the need at FF" \
    $added [llength $lines] $short]
}
if {[info exists eco_hold_margin]} {
  set count [llength [get_cells *]]
  if {[llength $hold_cells]} { unset_dont_use [get_lib_cells $hold_cells] }
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent -verbose
  if {[llength $hold_cells]} { set_dont_use [get_lib_cells $hold_cells] }
  lappend steps [format "  hold: repair_timing %+d cells, to a margin of %.1f ps" [expr {[llength [get_cells *]] - $count}] $eco_hold_margin]
}

# Legalize the new and resized cells with every other cell locked
set masters_after [cell_masters]
set locked {}
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [dict get $masters_after $name]} {
    incr free
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# New and resized cells keep a gap of the settings' sites from their neighbours: a hold buffer placed against
# a scan flop on the lane left that flop's SE pin without an access point, and the router stopped on it
# (DRT-1231) after 40 minutes
if {[info exists eco_cell_padding]} {
  set padded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [dict get $masters_after $name]} {
      lappend padded [get_cells $name]
    }
  }
  if {[llength $padded]} {
    set_placement_padding -instances $padded -left $eco_cell_padding -right $eco_cell_padding
  }
}
detailed_placement {*}$legalize_arguments
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Route the nets whose pins changed.
# The router keeps the access points that the full route found for the pins of unchanged cells, and a new
# cell beside one can block them: on the lane the router then stopped 31 minutes in, on a net whose pins had
# not changed (DRT-1231, a pin without access point). So the nets of every cell within the settings' halo
# of a new or resized cell are routed again too, which gives their pins new access points.
set pins_after [net_pins]
set changed_nets [dict create]
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  dict set changed_nets $name 1
}
set halo_x [ord::microns_to_dbu [lindex $eco_route_halo 0]]
set halo_y [ord::microns_to_dbu [lindex $eco_route_halo 1]]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [dict get $masters_after $name]} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set near 0
  foreach halo $boxes {
    lassign $halo hx0 hy0 hx1 hy1
    if {$x1 >= $hx0 && $x0 <= $hx1 && $y1 >= $hy0 && $y0 <= $hy1} { set near 1; break }
  }
  if {!$near} continue
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set changed_nets [$net getName] 1
  }
}
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
lappend steps [format "  routing: %d new or resized cells legalized, %d nets routed again (with those of %d cells beside them)" \
  $free [dict size $changed_nets] $neighbours]
# Flavor swaps keep every footprint and pin, so with no net changed the routed wires stand as they are. The
# incremental global route is then left open: ending it routes every net of a swapped cell again and drops
# its wires, which left 139 nets open on the lane with nothing to route them (release 1.0).
if {[dict size $changed_nets]} {
  global_route -end_incremental
  set route_arguments {}
  if {[info exists route_end_iteration]} {
    lappend route_arguments -droute_end_iter $route_end_iteration
  }
  # The router keeps the access points of the full route for the pins of unchanged cells, and on the lane it
  # still stopped on a scan flop's SE pin far from any change, whose net it was routing again. Where the
  # settings ask, pin access runs again over every cell before the route.
  if {[info exists eco_pin_access] && $eco_pin_access} {
    pin_access
  }
  # Should the router still stop on a pin without access point, that pin's net loses its wire too and the
  # route starts again, at most twice
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable route_log [list detailed_route -output_drc $out/eco_${mode}_drc.rpt -verbose 1 {*}$route_arguments]} message]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt > 2 || ![llength $pins]} { error $message }
    foreach {- name} $pins {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} { error "eco: the router names a pin $name that the database does not hold" }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      lappend steps "  routing: $name had no access point, and its net is routed again"
    }
  }
  lappend steps "  routing: [drt::detailed_route_num_drvs] violations after the detailed route"
} else {
  lappend steps "  routing: no net changed, the routed wires stand"
}

foreach line $steps { puts $summary $line }
write_db $::env(ECO_OUTPUT)
puts $summary "  after, with the changed nets' wires not yet extracted:"
report_slack $summary
close $summary
