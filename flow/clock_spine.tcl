# The top's clk_dsp spine to the lane pins, and the register tree balanced against the lanes (design review P2).
# The tree builder joins the eight lane pins four to a net over 234 um of strip, which left the far pins with
# about 400 ps of slew on placement estimates and the lane pins 56 ps apart, and a buffer in series beside
# each pin that also drove two SRAM write clocks (25 fF each) added up to 105 ps. Here the lane pins leave
# the tree builder's net, and a spine of buffers in the strip splits the clock in halves at the centre of
# each group of lanes, so that every lane pin sees the same buffers and the same length of wire. The tree
# builder then clocks the top's registers alone, and a chain of buffers ahead of their tree brings their mean
# arrival to the lanes' registers: each lane pin's arrival plus the lane's own latency.

# The clock multiplexer's output net, the root of the clk_dsp tree
proc dsp_root_net {} {
  set mux [[ord::get_db_block] findInst u_dsp_clock_mux/mux]
  if {$mux eq "NULL"} { error "clock spine: no u_dsp_clock_mux/mux" }
  set net [[$mux findITerm Y] getNet]
  if {$net eq "NULL"} { error "clock spine: u_dsp_clock_mux/mux drives no net" }
  return $net
}

# Lane clock pins off the tree builder's net, before the tree is built
proc detach_lane_clocks {} {
  set root [dsp_root_net]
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

# Halves of a group of lane pins, each behind a buffer at the group's centre, down to two pins a net
proc spine_level {pins net x level index} {
  if {[llength $pins] <= 2} {
    foreach entry $pins { [lindex $entry 0] connect $net }
    return
  }
  set half [expr {[llength $pins] / 2}]
  set part 0
  foreach group [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    set name lane_spine_${level}_[expr {2 * $index + $part}]
    set child [spine_buffer $name $::spine_buffer $x $y $net]
    puts [format "clock spine: %s at (%.1f, %.1f) for %d lane pins" $name $x $y [llength $group]]
    spine_level $group $child $x [expr {$level + 1}] [expr {2 * $index + $part}]
    incr part
  }
}

proc build_lane_spine {} {
  set pins {}
  set xs {}
  foreach iterm $::lane_clock_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pins [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend xs [ord::dbu_to_microns $x]
  }
  set pins [lsort -real -index 2 $pins]
  # The spine runs in the strip, just east of the lanes' clock pins
  set x [expr {[tcl::mathfunc::max {*}$xs] + $::spine_offset}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $pins {lindex $entry 2}]] / [llength $pins]}]
  set root [spine_buffer lane_spine_root $::spine_buffer $x $y [dsp_root_net]]
  puts [format "clock spine: lane_spine_root at (%.1f, %.1f) for %d lane pins" $x $y [llength $pins]]
  spine_level $pins $root $x 1 0
}

# Mean late arrival at SS (the slowest corner loaded) of a list of pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0} { error "clock spine: no arrival at [get_full_name $pin]" }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The top's clk_dsp registers, without the lanes' reset synchronizer, which rides on a lane pin's net
proc top_dsp_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk_dsp -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match *_ASAP7_75t_* $cell]} continue
    if {[string match u_dsp_reset_sync/* [get_full_name $pin]]} continue
    lappend pins $pin
  }
  return $pins
}

# A chain of buffers between the multiplexer's net and the register tree, one at a time, until the registers'
# mean arrival reaches the lanes' (within half a buffer)
proc balance_register_tree {lane_latency maximum} {
  set block [ord::get_db_block]
  set root [dsp_root_net]
  set lane_pins [lmap iterm $::lane_clock_pins { get_pins [[$iterm getInst] getName]/clk_dsp }]
  set registers [top_dsp_register_pins]
  set register_roots {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getName] eq "lane_spine_root"} continue
    lappend register_roots $iterm
  }
  if {![llength $register_roots]} { error "clock spine: no register tree on [$root getName]" }
  set location [[lindex $register_roots 0] getInst]
  lassign [$location getLocation] x y
  set net $root
  set added 0
  set previous 0.0
  set step 0.0
  estimate_parasitics -placement
  set lanes [expr {[mean_arrival $lane_pins] + $lane_latency}]
  set top [mean_arrival $registers]
  puts [format "clock spine: lane registers about %.1f ps, top registers %.1f ps at SS" $lanes $top]
  # One buffer shows the step; the rest of the chain follows from it, then one more while the gap is over
  # half a step
  set wanted 1
  while {$top < $lanes && $wanted > 0 && $added < $maximum} {
    for {set index 0} {$index < $wanted && $added < $maximum} {incr index} {
      # insert_buffer numbers the names it is given, so the new net is found from the buffer it returns
      set buffer [insert_buffer -buffer_cell $::spine_delay_buffer -net [get_nets [$net getName]] \
        -load_pins [lmap iterm $register_roots { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name register_delay \
        -net_name register_delay_net]
      set buffer [sta::sta_to_db_inst $buffer]
      set net [[$buffer findITerm Y] getNet]
      $net setSigType CLOCK
      incr added
    }
    set previous $top
    estimate_parasitics -placement
    set top [mean_arrival $registers]
    set step [expr {($top - $previous) / $wanted}]
    puts [format "clock spine: %d delay buffers, %.1f ps each, top registers %.1f ps at SS" $added $step $top]
    if {$step <= 0} { error "clock spine: a delay buffer made the registers no later" }
    set wanted [expr {int(round(($lanes - $top) / $step))}]
  }
  if {$added >= $maximum} { puts "clock spine: stopped at $maximum delay buffers" }
  return $added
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
