# The rx inputs' hold delay (specification, Budgets: rx window).
# The clock reaches the rx port flops through long wires, whose delay changes little between SS and FF,
# while a cell's delay about doubles. The window is open only while the delay element's SS-to-FF ratio
# stays low: the platform's hold cells HB4xp67 in RVT, which the hold repair picks, took 913 ps at SS for
# 300 ps at FF (third full pass), and a line of SLVT BUFx4 takes about 1.8 times its FF delay at SS.
# Each rx input gets a line of such buffers beside its input buffer, as many stages as its hold slack at FF
# needs, and kept from the repairs. The input buffer, which drives the wire to the port flop, becomes a
# strong SLVT buffer, since a weak driver on that wire took 79 ps at SS where the budget had 25.
proc insert_rx_delay {ports cell stage_delay hold_target limit driver} {
  set block [ord::get_db_block]

  # Input buffers
  set inputs {}
  foreach port $ports {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      error "rx delay: [get_full_name $port] drives [llength $loads] pins, not its input buffer alone"
    }
    set load [lindex $loads 0]
    replace_cell [get_cells [[$load getInst] getName]] $driver
    lappend inputs [list $port $net $load]
  }
  estimate_parasitics -placement

  # Stages from each input's hold slack at SS and at FF, read before any line goes in
  proc hold_slack {port corner} {
    set paths [find_timing_paths -scenes $corner -path_delay min -from $port -group_path_count 1]
    if {![llength $paths]} { error "rx delay: [get_full_name $port] has no hold path at $corner" }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
  }
  proc short {port target} {
    expr {min([hold_slack $port ss], [hold_slack $port ff]) < $target}
  }
  set counts {}
  foreach entry $inputs {
    set needed 1
    dict for {corner delay} $stage_delay {
      set needed [expr {max($needed, int(ceil(($hold_target - [hold_slack [lindex $entry 0] $corner]) / $delay)))}]
    }
    lappend counts [expr {min($limit, $needed)}]
  }

  # Each buffer goes between the port and the line so far, so the line grows from the input buffer. A line
  # that still misses the target, since the stages' delays vary with their wires, takes one more stage.
  proc add_stage {net load cell location} {
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
      -location $location -buffer_name rx_delay -net_name rx_delay_net]
    return [sta::sta_to_db_inst $buffer]
  }
  set lines {}
  foreach entry $inputs stages $counts {
    lassign $entry port net load
    lassign [[$load getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set line {}
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [add_stage $net $load $cell $location]
      lappend line $buffer
      set load [$buffer findITerm A]
    }
    lappend lines [list $port $net $load $location $line]
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set added 0
    set updated {}
    foreach entry $lines {
      lassign $entry port net load location line
      if {[llength $line] < $limit && [short $port $hold_target]} {
        set buffer [add_stage $net $load $cell $location]
        lappend line $buffer
        set load [$buffer findITerm A]
        incr added
      }
      lappend updated [list $port $net $load $location $line]
    }
    set lines $updated
    if {!$added} break
    puts "rx delay: $added lines one stage longer"
  }

  # Marked once every line stands, since a buffer goes in before no cell that is marked. The stage at the
  # port stays free, so that a repair can still put a cell between it and the port.
  set total 0
  set counts {}
  foreach entry $lines {
    set line [lindex $entry 4]
    foreach buffer [lrange $line 0 end-1] { $buffer setDoNotTouch 1 }
    incr total [llength $line]
    lappend counts [llength $line]
  }
  puts "rx delay: $total buffers of $cell on [llength $ports] inputs, [tcl::mathfunc::min {*}$counts] to\
    [tcl::mathfunc::max {*}$counts] stages an input"
  return $total
}
