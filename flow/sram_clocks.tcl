# SRAM clock pins at the top: off the macro tree, then each behind a chain of its own that makes it lead the
# flops launching into it within the specification's window (design review R9): at least 25 ps at FF, where
# the flow aims at sram_clock_lead, and at most 100 ps at SS, which the lane's write budget allows for.
# The tree builder would put the SRAMs on one macro tree with the lanes and clock them far from their flops.
# A write clock's data comes from its lane's registers, about 290 ps after the lane pin at SS. On the top's
# register tree the write clocks trailed them by up to 254 ps at FF, and straight on the lane pin's net they
# led by about 150 ps at FF and 230 ps at SS. Each lane's two write clocks hang on a chain of buffers from the
# lane pin's net, as long as lane_write_latency, the lane's latency to its write-port registers, allows.
# A read clock hangs on a chain from the lowest net of the clk_otn tree common to the registers launching
# into it, or a net above that. At a fixed depth of that tree the worst trailed by 2.7 ps at FF.

source flow/clock_spine.tcl

# Before the tree: the lane, SRAM and test pins leave the tree builder's nets, and the spines are built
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
  build_lane_spine
  build_register_spines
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

# After the tree: the taps' and the register chain's delays, the output register's tap, the SRAM clocks, the
# clk_test branches and buffers beside clock pins with too much slew.
# Tree arrivals are read without the SDC's derates, with SS and FF loaded: the late arrival is the one at SS,
# the early one at FF.
proc attach_sram_clocks {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  unset_timing_derate
  balance_taps dsp $::register_delay_limit
  balance_taps otn $::register_delay_limit
  balance_register_tree $::lane_clock_latency $::register_delay_limit
  otn_centre_tap $::register_delay_limit
  attach_sram_pins
  report_tree_arrivals
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  attach_test_branches $::lane_clock_latency $::spine_delay_buffer $::spine_buffer $::test_trunk_step $::test_branch_limit
  buffer_slow_clock_pins $::clock_slew_target
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Lead of a chain's SRAM pins over their launching registers at FF (early arrivals) or SS (late ones)
proc chain_lead {chain corner} {
  set kind [expr {$corner eq "ff" ? "min" : "max"}]
  set launch [dict get $chain launch]
  if {[lindex $launch 0] eq "lane"} {
    set start [expr {[get_property [lindex $launch 1] arrival_${kind}_rise] + [dict get $::lane_write_latency $corner]}]
  } else {
    set start [tcl::mathfunc::min {*}[lmap pin [lindex $launch 1] { get_property $pin arrival_${kind}_rise }]]
  }
  set arrivals [lmap iterm [dict get $chain pins] { get_property [sta_pin $iterm] arrival_${kind}_rise }]
  return [expr {$start - [tcl::mathfunc::max {*}$arrivals]}]
}

# A chain's driver beside its SRAM pins, which are already on the lowest of its sources. The edits after the
# tree go through the resizer's commands, and the parasitics are estimated again after each new connection,
# since insert_buffer stops on a net that changed behind its back (EST-0104).
proc start_chain {name sources pins launch} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [expr {[tcl::mathfunc::min {*}$xs] - $::sram_chain_offset}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set chain [dict create name $name sources $sources source 0 buffers {} pins $pins launch $launch \
    location $location state grow step 0.0 added 0 lead 0.0]
  grow_chain chain 1 [lmap iterm $pins { sta_pin $iterm }] $::spine_buffer
  dict set chain added 0
  return $chain
}

# More buffers at the source end of a chain. insert_buffer puts a buffer into the hierarchy of its load, so
# the chain keeps the instances it returns rather than their names. The driver is a spine buffer: a BUFx12
# driving a lane's two write clocks, 34 um apart, left 56 ps of slew at SS.
proc grow_chain {chain_name count {load_pins {}} {master ""}} {
  if {$master eq ""} { set master $::spine_delay_buffer }
  upvar $chain_name chain
  set source [lindex [dict get $chain sources] [dict get $chain source]]
  for {set index 0} {$index < $count} {incr index} {
    if {[llength [dict get $chain buffers]]} {
      set load_pins [get_pins -of_objects [lindex [dict get $chain buffers] 0] -filter "direction == input"]
    }
    set buffer [insert_buffer -buffer_cell $master -net [get_nets [$source getName]] \
      -load_pins $load_pins -location [dict get $chain location] -buffer_name [dict get $chain name] \
      -net_name [dict get $chain name]_net]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    dict set chain buffers [linsert [dict get $chain buffers] 0 $buffer]
  }
  dict set chain added $count
}

# The buffer at the source end of a chain out again, in the database. remove_buffers strips every buffer of
# the design when a name does not match, so it is not used here.
proc trim_chain {chain_name} {
  upvar $chain_name chain
  set buffers [dict get $chain buffers]
  set first [sta::sta_to_db_inst [lindex $buffers 0]]
  set input [[$first findITerm A] getNet]
  set output [[$first findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  foreach iterm $loads { $iterm disconnect }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output
  foreach iterm $loads { $iterm connect $input }
  dict set chain buffers [lrange $buffers 1 end]
  estimate_parasitics -placement
}

# A chain of one driver moves to the next source up its tree
proc climb_chain {chain_name} {
  upvar $chain_name chain
  trim_chain chain
  dict incr chain source
  set source [lindex [dict get $chain sources] [dict get $chain source]]
  foreach iterm [dict get $chain pins] {
    $iterm disconnect
    $iterm connect $source
  }
  estimate_parasitics -placement
  grow_chain chain 1 [lmap iterm [dict get $chain pins] { sta_pin $iterm }] $::spine_buffer
  dict set chain added 0
}

# Chains grow until one more buffer would take the lead at FF below the target. A chain whose driver alone
# leads too little moves one net up its tree, where it can.
proc size_chains {chains_name} {
  upvar $chains_name chains
  set target $::sram_clock_lead
  for {set pass 0} {$pass < 20} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    foreach name [dict keys $chains] {
      set chain [dict get $chains $name]
      set lead [chain_lead $chain ff]
      set added [dict get $chain added]
      if {$added > 0 && [dict get $chain step] == 0.0} {
        dict set chain step [expr {([dict get $chain lead] - $lead) / $added}]
      }
      dict set chain added 0
      switch [dict get $chain state] {
        grow {
          if {$lead < $target} {
            if {[llength [dict get $chain buffers]] > 1} {
              trim_chain chain
              dict set chain state done
              set changed 1
            } elseif {[dict get $chain source] + 1 < [llength [dict get $chain sources]]} {
              climb_chain chain
              set changed 1
            } else {
              dict set chain state done
            }
          } else {
            set step [dict get $chain step]
            set count [expr {$step > 0 ? int(floor(($lead - $target) / $step)) : 1}]
            if {$count > 0} {
              grow_chain chain $count
              set changed 1
            } else {
              dict set chain state done
            }
          }
        }
      }
      dict set chain lead $lead
      dict set chains $name $chain
    }
    if {!$changed} break
  }
  estimate_parasitics -placement
  dict for {name chain} $chains {
    set source [lindex [dict get $chain sources] [dict get $chain source]]
    foreach iterm [dict get $chain pins] {
      puts [format "sram clocks: %s/%s behind %d buffers from %s, leads by %.1f ps at FF and %.1f ps at SS" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [llength [dict get $chain buffers]] [$source getName] \
        [chain_lead $chain ff] [chain_lead $chain ss]]
    }
  }
}

# Each lane's two write clocks on one chain from the lane pin's net, each read clock on a chain from the
# lowest net common to its launching registers' tree, or a net above it
proc attach_sram_pins {} {
  set block [ord::get_db_block]
  set chains [dict create]
  set writes [dict create]
  set read_clocks 0
  set specs {}
  foreach entry $::sram_clock_pins {
    lassign $entry inst pin
    if {![regexp {^g_buffer\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
      error "sram clocks: [$inst getName] names no lane buffer"
    }
    if {$pin eq "wclk"} {
      dict lappend writes $lane [$inst findITerm $pin]
      continue
    }
    set launchers [launching_registers $inst {raddr_in* ren_in*}]
    if {![llength $launchers]} { error "sram clocks: no register launches into [$inst getName]'s read port" }
    # The lowest net common to the launching registers' trees, then the nets above it on the clk_otn tree
    set trees [lmap launcher $launchers { clock_chain $launcher }]
    set sources {}
    foreach net [lindex $trees 0] {
      set everywhere 1
      foreach tree $trees {
        if {$net ni $tree} { set everywhere 0; break }
      }
      if {$everywhere && [clock_root $net] eq "otn"} { lappend sources $net }
    }
    if {![llength $sources]} { error "sram clocks: the registers launching into [$inst getName] share no clk_otn net" }
    set pins [lmap launcher $launchers { sta_pin [register_clock_net_iterm $launcher] }]
    lappend specs [list sram_read_clock_buf_[incr read_clocks] $sources [list [$inst findITerm $pin]] [list registers $pins]]
  }
  dict for {lane pins} $writes {
    set lane_pin [[$block findInst u_lane$lane] findITerm clk_dsp]
    set source [$lane_pin getNet]
    if {$source eq "NULL" || [clock_root $source] ne "dsp"} { error "sram clocks: u_lane$lane/clk_dsp is not on the clk_dsp tree" }
    lappend specs [list lane_write_clock_buf_$lane [list $source] $pins [list lane [get_pins u_lane$lane/clk_dsp]]]
  }
  foreach spec $specs {
    foreach iterm [lindex $spec 2] { $iterm connect [lindex $spec 1 0] }
  }
  estimate_parasitics -placement
  foreach spec $specs {
    dict set chains [lindex $spec 0] [start_chain {*}$spec]
  }
  size_chains chains
}

proc register_clock_net_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
  }
  error "sram clocks: [$inst getName] has no clock pin"
}

# Tree figures at SS and FF for the log: lane pins, registers of each clock, raw
proc report_tree_arrivals {} {
  estimate_parasitics -placement
  set lanes [get_pins u_lane*/clk_dsp]
  foreach kind {max min} corner {SS FF} {
    set values [lmap pin $lanes { get_property $pin arrival_${kind}_rise }]
    puts [format "clock spine: lane pins from %.1f to %.1f ps at %s" [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] $corner]
    foreach clock {clk_dsp clk_otn clk_apb} {
      set values [lmap pin [top_register_pins $clock] { get_property $pin arrival_${kind}_rise }]
      puts [format "clock spine: %s registers from %.1f to %.1f ps at %s, mean %.1f ps" $clock \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
}
