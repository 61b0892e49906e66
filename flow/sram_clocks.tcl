# SRAM clock pins at the top: off the macro tree, then hung where they lead the flops that launch into them.
# The tree builder would put the SRAMs on one macro tree with the lanes and clock them far from their flops.
# A write clock (wclk) joins its own lane's clk_dsp pin net behind a buffer of its own: its data comes from
# that lane's registers, which the lane's own tree clocks later (design review R9). Hung on the top's
# register tree, which runs late of the lane pins, the write clocks trailed their launching flops by up to
# 254 ps at FF.
# A read clock (rclk) joins the clk_otn tree above the leaves of the top registers that launch into it,
# behind a buffer of its own.
# The lanes' reset synchronizer (u_dsp_reset_sync) drives every lane's rst_n, whose budget counts from the
# lane's registers. On the top's register tree it launched about 500 ps after the lane pins at SS and missed
# setup into the lanes by 79 ps, so its two flops join the nearest lane's clk_dsp pin net as well.

source flow/clock_spine.tcl

# Before the tree: the SRAM and lane clock pins leave the tree builder's nets
proc detach_sram_clocks {} {
  detach_lane_clocks
  detach_test_branches
  set ::sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin {wclk rclk} {
      set iterm [$inst findITerm $pin]
      lappend ::sram_clock_pins [list $inst $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "sram clocks: [llength $::sram_clock_pins] pins taken off the tree"
}

# The tree net that clocks a register instance, and the net one buffer above a given net
proc register_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return [$iterm getNet] }
  }
  return NULL
}
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} { return NULL }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# The clock multiplexer at the root of a tree net: dsp, otn, apb, or nothing
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set name [[$driver getInst] getName]
    if {[regexp {^u_(dsp|otn|apb)_clock_mux/} $name -> root]} { return $root }
    set net [parent_net $net]
  }
  return ""
}

# Registers that launch into a macro's pins: the drivers' fan-in through buffers and logic, a few cells deep
proc launching_registers {inst pin_patterns} {
  set found {}
  set seen {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $pin_patterns {
      if {[string match $pattern $name] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
    }
  }
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[[$cell getMaster] isSequential]} {
        dict set found [$cell getName] $cell
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# The tree nets from a register's leaf up to its root
proc clock_chain {inst} {
  set chain {}
  set net [register_clock_net $inst]
  while {$net ne "NULL"} {
    lappend chain $net
    set net [parent_net $net]
  }
  return $chain
}

# SRAM clock pins back on the trees.
# A write clock joins its lane's clock pin net behind a buffer of its own. A read clock joins the clk_otn
# tree at the lowest net that clocks every register launching into its read port, and at least the given
# number of buffer levels above their leaves, so that it leads them all (design review R9). Hung above
# the nearest clk_otn register instead, half of the read clocks trailed their launching flops.
# After the tree: the lanes' spine, the SRAM clocks, the lanes' reset synchronizer, the chain that delays
# the register tree to the lanes, and the clk_test branches into the multiplexers
proc attach_sram_clocks {levels} {
  build_lane_spine
  attach_sram_pins $levels
  detailed_placement {*}$::legalize_arguments
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  balance_register_tree $::lane_clock_latency $::register_delay_limit
  attach_test_branches $::lane_clock_latency $::spine_delay_buffer $::spine_buffer $::test_trunk_step $::test_branch_limit
}

proc attach_sram_pins {levels} {
  set block [ord::get_db_block]
  set ::sram_read_clocks 0
  foreach lane_inst [$block getInsts] {
    if {[regexp {^u_lane(\d+)$} [$lane_inst getName] -> lane]} { lane_write_clock $lane }
  }
  foreach entry $::sram_clock_pins {
    lassign $entry inst pin
    if {$pin eq "wclk"} {
      if {![regexp {^g_buffer\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        error "sram clocks: [$inst getName] names no lane buffer"
      }
      [$inst findITerm $pin] connect [lane_write_clock $lane]
      puts [format "sram clocks: %s/%s on the write clock buffer of u_lane%s" [$inst getName] $pin $lane]
      continue
    }
    set launchers [launching_registers $inst {raddr_in* ren_in*}]
    if {![llength $launchers]} { error "sram clocks: no register launches into [$inst getName]'s read port" }
    # Registers behind a clock gate or on another tree are left out, and named
    set chains {}
    foreach launcher $launchers {
      set chain [clock_chain $launcher]
      if {![llength $chain] || [clock_root [lindex $chain 0]] ne "otn"} {
        puts "sram clocks: [$launcher getName] launches into [$inst getName] from off the clk_otn register tree"
        continue
      }
      lappend chains $chain
    }
    if {![llength $chains]} { error "sram clocks: no clk_otn register launches into [$inst getName]" }
    # The lowest net common to every chain, then up to the given number of levels above the leaves
    set first [lindex $chains 0]
    set common -1
    for {set index 0} {$index < [llength $first]} {incr index} {
      set net [lindex $first $index]
      set everywhere 1
      foreach chain $chains {
        if {$net ni $chain} { set everywhere 0; break }
      }
      if {$everywhere} { set common $index; break }
    }
    if {$common < 0} { error "sram clocks: the launching registers of [$inst getName] share no tree net" }
    set index [expr {max($common, $levels)}]
    while {$index >= [llength $first] || [clock_root [lindex $first $index]] ne "otn"} { incr index -1 }
    set net [lindex $first $index]
    # A buffer of its own beside the pin keeps the pin's 25 fF and the wire to the SRAM column off the tree
    # net, whose other sinks saw up to 228 ps of slew at TT with the pins joined straight to it
    set iterm [$inst findITerm $pin]
    set name sram_read_clock_buf_[incr ::sram_read_clocks]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] $name]
    set box [$iterm getBBox]
    $buffer setLocation [expr {[$box xMin] - [ord::microns_to_dbu 4.0]}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${name}_net]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    puts [format "sram clocks: %s/%s behind %s on %s, %d levels above the leaf of %d launching registers" \
      [$inst getName] $pin $name [$net getName] $index [llength $launchers]]
  }
  attach_lane_reset_sync
}

# Each lane's two write clocks hang on a buffer of their own beside the lane's clock pin, fed from the pin's
# net (the spine's leaf, flow/clock_spine.tcl), so that their 50 fF stay off the lane pin's path. In series
# with the lane pin, the buffer that drove them added up to 105 ps at SS.
proc lane_write_clock {lane} {
  set block [ord::get_db_block]
  set name lane_write_clock_buf_$lane
  set buffer [$block findInst $name]
  if {$buffer ne "NULL"} { return [[$buffer findITerm Y] getNet] }
  set lane_inst [$block findInst u_lane$lane]
  if {$lane_inst eq "NULL"} { error "sram clocks: no u_lane$lane" }
  set lane_pin [$lane_inst findITerm clk_dsp]
  set tree_net [$lane_pin getNet]
  if {$tree_net eq "NULL" || [clock_root $tree_net] ne "dsp"} {
    error "sram clocks: u_lane$lane/clk_dsp is not on the clk_dsp tree"
  }
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set buffer [odb::dbInst_create $block $master $name]
  set box [$lane_pin getBBox]
  $buffer setLocation [expr {[$box xMax] + [ord::microns_to_dbu 3.0]}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block lane_write_clock_$lane]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $net
  return $net
}

# The lanes' reset synchronizer flops on the clk_dsp pin net of the nearest lane
proc attach_lane_reset_sync {} {
  set block [ord::get_db_block]
  set lane_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ddm_lane"} continue
    set iterm [$inst findITerm clk_dsp]
    set box [$iterm getBBox]
    lappend lane_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$iterm getNet] [$inst getName]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match {u_dsp_reset_sync[./]stages_reg*} [$inst getName]]} continue
    set clock [register_clock_net $inst]
    if {$clock eq "NULL" || [clock_root $clock] ne "dsp"} {
      error "sram clocks: [$inst getName] is not on the clk_dsp tree"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach entry $lane_pins {
      lassign $entry px py net name
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $net $name]
      }
    }
    lassign $best net name
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    puts [format "sram clocks: %s on %s with %s/clk_dsp" [$inst getName] [$net getName] $name]
    incr moved
  }
  if {$moved != 2} { error "sram clocks: $moved flops of u_dsp_reset_sync found, not 2" }
}
