# Repairs of a built clock tree, shared by the clock-tree stage (on placement estimates) and the
# engineering change stage (on the routed wires' extracted timing).
# The tree builder clusters a register now and then with a leaf far from it (a leaf at one end of a lane
# with one register at the other), and runs a leaf's input wire over 100 um with no repeater. Register
# pins and tree wires are read from the timing of the session; the edits are made in the database, and
# the caller legalizes the new cells.
namespace eval clock_repair {
  variable kept {}
  variable latches 0
}

proc clock_repair::inst_centre {inst} {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_repair::distance_um {a b} {
  return [ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}
proc clock_repair::net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}
proc clock_repair::is_buffer {inst} {
  return [string match BUF* [get_property $inst ref_name]]
}
# Latest rising arrival at a pin (ps)
proc clock_repair::arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
# The pin where a tree starts: upstream through buffers to the first pin that is not a buffer's (a clock
# gate, a multiplexer or the clock's port)
proc clock_repair::tree_root {driver} {
  while 1 {
    set inst [$driver instance]
    if {![is_buffer $inst]} { return [get_full_name $driver] }
    set up [net_driver [get_pins -of_objects $inst -filter "direction == input"]]
    if {$up eq ""} { return [get_full_name $driver] }
    set driver $up
  }
}
# Cells of a tree that the flow designed (a spine, trunks, balanced branches), which the repairs leave alone
proc clock_repair::designed {inst} {
  variable kept
  set name [get_full_name $inst]
  foreach pattern $kept {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
# Clock pins of the flops, and of the latches too where asked
proc clock_repair::register_clock_pins {} {
  variable latches
  set pins {}
  set kinds [expr {$latches ? {} : {-edge_triggered}}]
  foreach pin [all_registers {*}$kinds -clock_pins] {
    if {[string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]]} { lappend pins $pin }
  }
  return $pins
}

# A register pin farther than sink_distance (um) from its leaf moves to the nearest leaf of the same tree
# that lies within half that distance and whose output is no later than the pin's own arrival; a tree wire
# into a buffer slower than wire_delay (ps, at the slowest corner loaded) gets a repeater of the master
# halfway. New cells and nets are named after prefix. Returns a line for each edit and each pin left.
proc clock_repair {sink_distance wire_delay master_name prefix kept_patterns with_latches} {
  set clock_repair::kept $kept_patterns
  set clock_repair::latches $with_latches
  set block [ord::get_db_block]
  set lines {}

  # Leaf buffers by the root of their tree
  set leaves [dict create]
  set sinks {}
  foreach pin [clock_repair::register_clock_pins] {
    set driver [clock_repair::net_driver $pin]
    if {$driver eq "" || ![clock_repair::is_buffer [$driver instance]] || [clock_repair::designed [$driver instance]]} continue
    set name [get_full_name $driver]
    if {![dict exists $leaves $name]} {
      dict set leaves $name [list [clock_repair::tree_root $driver] [clock_repair::inst_centre [$driver instance]] \
        [clock_repair::arrival $driver] $driver]
    }
    lappend sinks [list $pin $name]
  }
  set by_root [dict create]
  dict for {name leaf} $leaves {
    dict lappend by_root [lindex $leaf 0] $name
  }

  # Far register pins
  set moves {}
  foreach sink $sinks {
    lassign $sink pin name
    lassign [dict get $leaves $name] root centre
    set here [clock_repair::inst_centre [$pin instance]]
    set far [clock_repair::distance_um $centre $here]
    if {$far <= $sink_distance} continue
    set best ""
    set best_distance [expr {$sink_distance / 2.0}]
    foreach other [dict get $by_root $root] {
      if {$other eq $name} continue
      lassign [dict get $leaves $other] - other_centre other_arrival
      set near [clock_repair::distance_um $other_centre $here]
      if {$near < $best_distance && $other_arrival <= [clock_repair::arrival $pin]} {
        set best $other
        set best_distance $near
      }
    }
    if {$best eq ""} {
      lappend lines [format "  clock: %s stays %.1f um from its leaf, with no nearer leaf of its tree that is no later" \
        [get_full_name $pin] $far]
      continue
    }
    lappend moves [list $pin [lindex [dict get $leaves $best] 3]]
    lappend lines [format "  clock: %s moves from %s (%.1f um) to %s (%.1f um)" [get_full_name $pin] $name $far $best $best_distance]
  }
  foreach move $moves {
    lassign $move pin driver
    set iterm [sta::sta_to_db_pin $pin]
    set net [sta::sta_to_db_net [get_nets -of_objects $driver]]
    $iterm disconnect
    $iterm connect $net
  }

  # Slow tree wires, found from the leaves up
  set wires {}
  set seen [dict create]
  set frontier [dict values [dict map {name leaf} $leaves {lindex $leaf 3}]]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      set inst [$driver instance]
      set key [get_full_name $inst]
      if {[dict exists $seen $key] || ![clock_repair::is_buffer $inst] || [clock_repair::designed $inst]} continue
      dict set seen $key 1
      set input [get_pins -of_objects $inst -filter "direction == input"]
      set up [clock_repair::net_driver $input]
      if {$up eq "" || [clock_repair::designed [$up instance]]} continue
      set delay [expr {[clock_repair::arrival $input] - [clock_repair::arrival $up]}]
      if {$delay > $wire_delay} { lappend wires [list $up $input $delay] }
      lappend next $up
    }
    set frontier $next
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "clock repair: no cell $master_name" }
  set index 0
  foreach wire $wires {
    lassign $wire up input delay
    set from [clock_repair::inst_centre [$up instance]]
    set to [clock_repair::inst_centre [$input instance]]
    while {[$block findInst ${prefix}_repeater$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block $master ${prefix}_repeater$index]
    $buffer setLocation [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_net$index]
    $net setSigType CLOCK
    set load [sta::sta_to_db_pin $input]
    set old [$load getNet]
    $load disconnect
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $load connect $net
    lappend lines [format "  clock: repeater %s on %s to %s, %.1f ps and %.1f um" [$buffer getName] \
      [get_full_name $up] [get_full_name $input] $delay [clock_repair::distance_um $from $to]]
  }
  return $lines
}
