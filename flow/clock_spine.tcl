# The top's clock spines (design review P2 and P8).
# The tree builder joined the eight lane pins four to a net over 234 um of strip, which left the far pins with
# about 400 ps of slew on placement estimates and the lane pins 56 ps apart. Its own trees of the top's
# registers spread over about 110 ps along the strip, and its clk_otn tree reached 371 ps once routed. Each
# tree here starts with a spine of strong buffers in the strip, which splits in halves at the centre of each
# group of lanes, so that every leaf sees the same buffers and the same length of wire. A run longer than
# spine_repeat_step gets repeaters: a single buffer on the 156 um run to the centre of four lanes left 135 ps
# of slew at the next buffer at SS. The lane pins hang on the clk_dsp lane spine, each behind a buffer of its
# own. The top's clk_dsp and clk_otn registers hang on spines of their own, one tap a lane pitch, and the tree
# builder clocks only the registers behind each tap. A chain of buffers ahead of the clk_dsp register spine
# brings the top's registers to the lanes' registers: each lane pin's arrival plus the lane's own latency.

# The clock multiplexer's output net, the root of a tree (dsp, otn or apb)
proc mux_net {tree} {
  set mux [[ord::get_db_block] findInst u_${tree}_clock_mux/mux]
  if {$mux eq "NULL"} { error "clock spine: no u_${tree}_clock_mux/mux" }
  set net [[$mux findITerm Y] getNet]
  if {$net eq "NULL"} { error "clock spine: u_${tree}_clock_mux/mux drives no net" }
  return $net
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Lane clock pins off the tree builder's net, before the tree is built
proc detach_lane_clocks {} {
  set root [mux_net dsp]
  set ::lane_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ddm_lane"} continue
    set iterm [$inst findITerm clk_dsp]
    if {[$iterm getNet] ne $root} {
      error "clock spine: [$inst getName]/clk_dsp is not on [$root getName]"
    }
    $iterm disconnect
    lappend ::lane_clock_pins $iterm
  }
  puts "clock spine: [llength $::lane_clock_pins] lane clock pins taken off [$root getName]"
}

proc spine_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# A spine buffer at (x, y), driven from a net whose driver stands at height from_y, with repeaters spread
# evenly on a longer run
proc spine_run {name x from_y y input} {
  set count [expr {max(0, int(ceil(abs($y - $from_y) / $::spine_repeat_step)) - 1)}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set at [expr {$from_y + ($y - $from_y) * $index / ($count + 1)}]
    set net [spine_buffer ${name}_repeater$index $::spine_buffer $x $at $net]
  }
  return [spine_buffer $name $::spine_buffer $x $y $net]
}

# Halves of a group of leaves, each behind a buffer at its centre, down to a buffer for each leaf.
# A leaf is its height and the pins it clocks. Returns the leaves' nets in order.
proc spine_level {prefix leaves net x from_y level index} {
  if {[llength $leaves] == 1} {
    foreach iterm [lindex $leaves 0 1] { $iterm connect $net }
    return [list $net]
  }
  set half [expr {([llength $leaves] + 1) / 2}]
  set nets {}
  set part 0
  foreach group [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
    set y [expr {[tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 0}]] / [llength $group]}]
    set name ${prefix}_${level}_[expr {2 * $index + $part}]
    set child [spine_run $name $x $from_y $y $net]
    lappend nets {*}[spine_level $prefix $group $child $x $y [expr {$level + 1}] [expr {2 * $index + $part}]]
    incr part
  }
  return $nets
}

# A spine from a root net, with its root buffer at the leaves' mean height
proc build_spine {prefix root_net x leaves} {
  set leaves [lsort -real -index 0 $leaves]
  set y [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 0}]] / [llength $leaves]}]
  lassign [iterm_centre [$root_net getFirstOutput]] - driver_y
  set root [spine_run ${prefix}_root $x $driver_y $y $root_net]
  set nets [spine_level $prefix $leaves $root $x $y 1 0]
  puts [format "clock spine: %s from %s at x %.1f um, %d leaves" $prefix [$root_net getName] $x [llength $nets]]
  return $nets
}

# The lane pins' spine runs in the strip, just east of the pins
proc build_lane_spine {} {
  set leaves {}
  set xs {}
  foreach iterm $::lane_clock_pins {
    lassign [iterm_centre $iterm] x y
    lappend leaves [list $y [list $iterm]]
    lappend xs $x
  }
  set ::spine_x [expr {[tcl::mathfunc::max {*}$xs] + $::spine_offset}]
  build_spine lane_spine [mux_net dsp] $::spine_x $leaves
}

# Register clock pins on a tree's root net, which holds registers alone besides the lane pins' spine
proc root_registers {tree} {
  set pins {}
  foreach iterm [[mux_net $tree] getITerms] {
    if {![$iterm isInputSignal] || [string match lane_spine_* [[$iterm getInst] getName]]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      error "clock spine: [[$iterm getInst] getName] on the $tree root net is not a register"
    }
    lappend pins $iterm
  }
  return $pins
}

# Register clock pins by lane pitch: each goes to the lane whose middle is nearest in height
proc lane_pitch_leaves {pins} {
  set middles {}
  foreach iterm $::lane_clock_pins { lappend middles [lindex [iterm_centre $iterm] 1] }
  set groups [dict create]
  foreach iterm $pins {
    set y [lindex [iterm_centre $iterm] 1]
    set best 0
    for {set index 1} {$index < [llength $middles]} {incr index} {
      if {abs([lindex $middles $index] - $y) < abs([lindex $middles $best] - $y)} { set best $index }
    }
    dict lappend groups $best $iterm
  }
  set leaves {}
  for {set index 0} {$index < [llength $middles]} {incr index} {
    if {![dict exists $groups $index]} { error "clock spine: no register in lane pitch $index" }
    lappend leaves [list [lindex $middles $index] [dict get $groups $index]]
  }
  return $leaves
}

# The top's clk_dsp and clk_otn registers on spines of their own, one tap a lane pitch.
# clk_otn's output register, which sits by the OTUC pins at mid-height, has a tap of its own on the root
# net beside the spine, balanced to the others after the tree (otn_centre_tap). Its bits placed away from
# the pins (otuc_fs and otuc_valid, which also feed the status counters) go to the tap of their lane pitch.
# The tree builder then builds only the trees behind the taps, clk_apb's and the scan entry registers'.
proc build_register_spines {} {
  set output_registers {}
  set pin_ys {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match otuc_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend pin_ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set low [expr {[tcl::mathfunc::min {*}$pin_ys] - $::output_tap_margin}]
  set high [expr {[tcl::mathfunc::max {*}$pin_ys] + $::output_tap_margin}]
  foreach start [get_fanin -to [get_ports otuc_*] -flat -startpoints_only] {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell ne ""} { dict set output_registers [get_full_name $cell] 1 }
  }
  set ::clock_tree_roots {}
  foreach tree {dsp otn} {
    set pins [root_registers $tree]
    foreach iterm $pins { $iterm disconnect }
    set centre {}
    if {$tree eq "otn"} {
      set others {}
      foreach iterm $pins {
        set y [lindex [iterm_centre $iterm] 1]
        if {[dict exists $output_registers [string map {\\ {}} [[$iterm getInst] getName]]] && $y >= $low && $y <= $high} {
          lappend centre $iterm
        } else {
          lappend others $iterm
        }
      }
      if {![llength $centre]} { error "clock spine: no register drives the otuc pins" }
      set pins $others
    }
    set x [expr {$::spine_x + [dict get $::register_spine_offsets $tree]}]
    set taps [build_spine ${tree}_spine [mux_net $tree] $x [lane_pitch_leaves $pins]]
    dict set ::spine_taps $tree $taps
    lappend ::clock_tree_roots {*}$taps
    if {[llength $centre]} {
      set ys [lmap iterm $centre {lindex [iterm_centre $iterm] 1}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set net [spine_buffer ${tree}_centre_tap $::spine_buffer $x $y [mux_net $tree]]
      foreach iterm $centre { $iterm connect $net }
      lappend ::clock_tree_roots $net
      puts [format "clock spine: %s_centre_tap at (%.1f, %.1f) for %d output registers" $tree $x $y [llength $centre]]
    }
  }
  lappend ::clock_tree_roots [mux_net apb] $::test_branch_net
  set ::clock_tree_arguments [concat $::clock_tree_arguments [list -clk_nets [lmap net $::clock_tree_roots {$net getName}]]]
}

# Mean late arrival of a list of pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0} { error "clock spine: no arrival at [get_full_name $pin]" }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The standard-cell registers of a clock
proc top_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]]} { lappend pins $pin }
  }
  return $pins
}

# A chain of buffers on a net ahead of the given loads until the registers' mean arrival reaches the target
# (within half a buffer). One buffer shows the step; the rest of the chain follows from it, then one more
# while the gap is over half a step.
proc balance_chain {net loads registers target maximum name} {
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set load_pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set added 0
  set step 0.0
  estimate_parasitics -placement
  set mean [mean_arrival $registers]
  set wanted 1
  while {$mean < $target && $wanted > 0 && $added < $maximum} {
    for {set index 0} {$index < $wanted && $added < $maximum} {incr index} {
      # insert_buffer numbers the names it is given, so the new net is found from the buffer it returns
      set buffer [insert_buffer -buffer_cell $::spine_delay_buffer -net [get_nets [$net getName]] -load_pins $load_pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net]
      set buffer [sta::sta_to_db_inst $buffer]
      set net [[$buffer findITerm Y] getNet]
      $net setSigType CLOCK
      incr added
    }
    set previous $mean
    estimate_parasitics -placement
    set mean [mean_arrival $registers]
    set step [expr {($mean - $previous) / $wanted}]
    if {$step <= 0} { error "clock spine: a delay buffer made the registers no later" }
    puts [format "clock spine: %d buffers of %s, %.1f ps each, registers at %.1f ps" $added $name $step $mean]
    # The first buffer's step comes out a little short of the chain's, so the chain stops below the target
    set wanted [expr {int(floor(($target - $mean) / $step))}]
    if {$wanted == 0 && $target - $mean > $step / 2} { set wanted 1 }
  }
  puts [format "clock spine: %d buffers of %s, registers at %.1f ps for %.1f ps" $added $name $mean $target]
  if {$added >= $maximum} { puts "clock spine: stopped at $maximum buffers of $name" }
  return $added
}

# Register clock pins behind a tree net, through the tree's buffers (the tree builder's dummy loads drive
# nothing)
proc net_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

# The tree builder's trees behind the taps of a spine take 45 to 90 ps by their size. Each tap whose
# registers come earlier than the latest tap's gets delay buffers ahead of its tree, all taps at once: one
# buffer's step first, then the rest from it, then one more where the gap is still over half a step.
proc balance_taps {tree maximum} {
  set taps [dict get $::spine_taps $tree]
  set registers [dict create]
  foreach net $taps { dict set registers [$net getName] [net_registers $net] }
  estimate_parasitics -placement
  set means [dict create]
  foreach net $taps { dict set means [$net getName] [mean_arrival [dict get $registers [$net getName]]] }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set step 0.0
  set added [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach net $taps {
      set name [$net getName]
      set gap [expr {$target - [dict get $means $name]}]
      set count [expr {$step > 0 ? int(floor($gap / $step + ($pass == 2 ? 0.5 : 0.0))) : ($gap > 10.0 ? 1 : 0)}]
      set count [expr {min($count, $maximum - ([dict exists $added $name] ? [dict get $added $name] : 0))}]
      if {$count <= 0} continue
      # The tap net's loads are the tree builder's root buffers; the first of the chain lands among them
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set load_pins [lmap iterm $loads { get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }]
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $::spine_delay_buffer -net [get_nets $name] -load_pins $load_pins \
          -location $location -buffer_name ${tree}_tap_delay -net_name ${tree}_tap_delay_net]
        [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
        set load_pins [get_pins -of_objects $buffer -filter "direction == input"]
      }
      dict incr added $name $count
      set changed 1
    }
    if {!$changed} break
    estimate_parasitics -placement
    set before $means
    foreach net $taps { dict set means [$net getName] [mean_arrival [dict get $registers [$net getName]]] }
    if {$step == 0.0} {
      set steps {}
      dict for {name count} $added {
        lappend steps [expr {([dict get $means $name] - [dict get $before $name]) / $count}]
      }
      set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    }
  }
  set values [dict values $means]
  puts [format "clock spine: %s taps from %.1f to %.1f ps behind %d delay buffers, %.1f ps each" $tree \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [tcl::mathop::+ 0 {*}[dict values $added]] $step]
}

# The clk_dsp register spine behind a chain that brings its registers' mean arrival to the lanes'
proc balance_register_tree {lane_latency maximum} {
  set loads {}
  foreach iterm [[mux_net dsp] getITerms] {
    if {[$iterm isInputSignal] && [string match dsp_spine_* [[$iterm getInst] getName]]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { error "clock spine: the register spine is not on [[mux_net dsp] getName]" }
  set lane_pins [lmap iterm $::lane_clock_pins { get_pins [[$iterm getInst] getName]/clk_dsp }]
  set target [expr {[mean_arrival $lane_pins] + $lane_latency}]
  return [balance_chain [mux_net dsp] $loads [top_register_pins clk_dsp] $target $maximum register_delay]
}

# clk_otn's output register tap behind a chain that brings its registers to the other taps' mean
proc otn_centre_tap {maximum} {
  set centre {}
  set others {}
  foreach pin [top_register_pins clk_otn] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set on_centre 0
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[$inst getName] eq "otn_centre_tap"} { set on_centre 1; break }
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
    if {$on_centre} { lappend centre $pin } else { lappend others $pin }
  }
  set loads [list [[[ord::get_db_block] findInst otn_centre_tap] findITerm A]]
  return [balance_chain [mux_net otn] $loads $centre [mean_arrival $others] $maximum output_delay]
}

# The clk_test branches into the clock multiplexers (design review P2).
# In shift every tree hangs on clk_test. Left on clk_test's net, the multiplexers' test inputs were balanced
# by the tree builder against the scan entry registers with a chain of 20 delay buffers, which made every
# tree late of the entry registers, while the chain that delays the top's clk_dsp registers put that tree
# about 268 ps after clk_otn's at SS. The test inputs leave the net before the tree, together with the
# buffers that electrical repair put on the way to them, so that the entry registers' tree starts at the
# pin in the south band. Afterwards a trunk of buffers runs from the pin to the multiplexers at mid-height,
# and each test input hangs on it behind buffers that bring its tree's mean register arrival in shift to
# the latest tree's.
set ::test_branch_muxes {dsp otn apb}
proc detach_test_branches {} {
  set block [ord::get_db_block]
  foreach tree $::test_branch_muxes {
    set mux [$block findInst u_${tree}_clock_mux/mux]
    if {$mux eq "NULL"} { error "clock spine: no u_${tree}_clock_mux/mux" }
    [$mux findITerm B1] disconnect
  }
  # Buffers between the pin and the entry registers
  set port_net [[$block findBTerm clk_test] getNet]
  set net $port_net
  set buffers {}
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend buffers [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
  if {[llength $buffers]} { remove_buffers {*}$buffers }
  set ::test_branch_net [[$block findBTerm clk_test] getNet]
  puts "clock spine: test inputs of [llength $::test_branch_muxes] clock multiplexers and [llength $buffers]\
    buffers taken off clk_test"
}

# Mean late arrival at SS of a tree's registers, counted from its multiplexer's output, with the lanes'
# registers at their pins' arrival plus the lanes' latency
proc tree_latency {tree lane_latency} {
  set mux_output [get_pins u_${tree}_clock_mux/mux/Y]
  set output_arrival [get_property $mux_output arrival_max_rise]
  set input_arrival [get_property [get_pins u_${tree}_clock_mux/mux/A1] arrival_max_rise]
  set registers {}
  set clock [expr {$tree eq "dsp" ? "clk_dsp" : "clk_$tree"}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "ddm_lane"} continue
    lappend registers $pin
  }
  set sum [expr {[mean_arrival $registers] * [llength $registers]}]
  set count [llength $registers]
  if {$tree eq "dsp"} {
    set lanes [lmap iterm $::lane_clock_pins { get_pins [[$iterm getInst] getName]/clk_dsp }]
    set sum [expr {$sum + ([mean_arrival $lanes] + $lane_latency) * 8 * [llength $lanes]}]
    set count [expr {$count + 8 * [llength $lanes]}]
  }
  return [list [expr {$sum / $count - $output_arrival}] [expr {$output_arrival - $input_arrival}]]
}

# Shift arrival at SS of a tree's registers: clk_test at the multiplexer's test input, the multiplexer and
# the tree behind it
proc shift_arrival {tree latency} {
  lassign $latency tree_delay mux_delay
  return [expr {[get_property [get_pins u_${tree}_clock_mux/mux/B1] arrival_max_rise] + $mux_delay + $tree_delay}]
}

proc attach_test_branches {lane_latency buffer trunk_buffer trunk_step maximum} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set latency [dict create]
  foreach tree $::test_branch_muxes {
    dict set latency $tree [tree_latency $tree $lane_latency]
    puts [format "clock spine: %s registers %.1f ps after their multiplexer at SS" $tree [lindex [dict get $latency $tree] 0]]
  }

  # Trunk from the pin to the multiplexers, with a buffer at their centre and repeaters every trunk_step
  set pins {}
  set xs {}
  set ys {}
  foreach tree $::test_branch_muxes {
    set mux [$block findInst u_${tree}_clock_mux/mux]
    [$mux findITerm B1] connect $::test_branch_net
    lassign [$mux getLocation] x y
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
    lappend pins [get_pins u_${tree}_clock_mux/mux/B1]
  }
  estimate_parasitics -placement
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set pin_box [[lindex [[$block findBTerm clk_test] getBPins] 0] getBBox]
  set pin_y [ord::dbu_to_microns [$pin_box yMax]]
  set load $pins
  set trunk 0
  for {set at $y} {$at > $pin_y + $trunk_step / 2} {set at [expr {$at - $trunk_step}]} {
    set new [insert_buffer -buffer_cell $trunk_buffer -net [get_nets [$::test_branch_net getName]] -load_pins $load \
      -location [list $x $at] -buffer_name test_trunk -net_name test_trunk_net]
    set new_db [sta::sta_to_db_inst $new]
    [[$new_db findITerm Y] getNet] setSigType CLOCK
    set load [get_pins [$new_db getName]/A]
    incr trunk
  }
  estimate_parasitics -placement
  puts [format "clock spine: clk_test trunk of %d buffers from the pin to (%.1f, %.1f)" $trunk $x $y]

  # The latest tree first, behind one buffer; the others then join it
  set order [lsort -real -decreasing -index 1 [lmap tree $::test_branch_muxes {
    list $tree [lindex [dict get $latency $tree] 0]
  }]]
  set target ""
  set added $trunk
  foreach entry $order {
    set tree [lindex $entry 0]
    set mux [$block findInst u_${tree}_clock_mux/mux]
    set trunk_net [[$mux findITerm B1] getNet]
    lassign [$mux getLocation] mux_x mux_y
    set location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
    set load [get_pins u_${tree}_clock_mux/mux/B1]
    set count 0
    set arrival 0.0
    set step 0.0
    while {$count == 0 || ($target - $arrival > $step / 2 && $count < $maximum)} {
      set new [insert_buffer -buffer_cell $buffer -net [get_nets [$trunk_net getName]] -load_pins $load \
        -location $location -buffer_name test_branch_${tree} -net_name test_branch_${tree}_net]
      set new_db [sta::sta_to_db_inst $new]
      [[$new_db findITerm Y] getNet] setSigType CLOCK
      set load [get_pins [$new_db getName]/A]
      incr count
      incr added
      estimate_parasitics -placement
      set previous $arrival
      set arrival [shift_arrival $tree [dict get $latency $tree]]
      if {$count > 1} { set step [expr {$arrival - $previous}] }
      if {$target eq ""} { set target $arrival }
    }
    puts [format "clock spine: %s test branch of %d buffers, registers at %.1f ps in shift at SS, target %.1f ps" \
      $tree $count $arrival $target]
  }

  # The scan entry registers, which clk_test alone clocks in both modes, come at most entry_limit before the
  # trees' registers in shift, behind buffers at the root of their tree
  set entry [all_registers -clock clk_test -clock_pins]
  set count 0
  while {$target - [min_arrival $entry] > $::test_entry_limit && $count < $maximum} {
    set loads {}
    foreach iterm [$::test_branch_net getITerms] {
      if {![$iterm isInputSignal] || [string match test_trunk* [[$iterm getInst] getName]]} continue
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set box [[lindex [[$block findBTerm clk_test] getBPins] 0] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]]
    set new [insert_buffer -buffer_cell $buffer -net [get_nets [$::test_branch_net getName]] -load_pins $loads \
      -location $location -buffer_name test_entry -net_name test_entry_net]
    [[[sta::sta_to_db_inst $new] findITerm Y] getNet] setSigType CLOCK
    incr count
    incr added
    estimate_parasitics -placement
  }
  puts [format "clock spine: scan entry registers from %.1f ps in shift at SS behind %d buffers, trees at %.1f ps" \
    [min_arrival $entry] $count $target]
  return $added
}

proc min_arrival {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
}

# A register or latch clock pin with more slew at SS than the target gets a buffer of its own beside it. The
# tree builder clustered a lockup latch of the scan entry 150 um north of its leaf in the south band (163 ps
# of slew at SS), and left four scan entry registers on one leaf at 59 to 66 ps at SS and 70 to 73 ps at TT
# once routed.
proc buffer_slow_clock_pins {slew_target} {
  estimate_parasitics -placement
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]]} continue
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew] || $slew <= $slew_target} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [iterm_centre $iterm] x y
    lassign [iterm_centre $driver] driver_x driver_y
    set buffer [insert_buffer -buffer_cell $::spine_delay_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list $x $y] -buffer_name slow_clock_pin -net_name slow_clock_pin_net]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    puts [format "clock spine: %s at %.1f ps of slew, %.1f um from its leaf, behind a buffer of its own" \
      [get_full_name $pin] $slew [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    incr count
  }
  return $count
}
