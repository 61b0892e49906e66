# Reports shared by the stages after placement: slack per clock and corner, clock tree, hold buffers

# Setup and hold slack of each clock at each corner
proc report_slack {channel} {
  foreach corner [get_scenes] {
    foreach {check delay} {setup max hold min} {
      foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst 0.0
        set total 0.0
        set failing 0
        set ends [find_timing_paths -scenes $corner -path_group $name -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          set slack [$end slack]
          set worst [expr {min($worst, $slack)}]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        puts $channel [format "  %-5s %-2s %-9s WNS %7.1f ps  TNS %10.1f ps  %d of %d endpoints failing" $check \
          $corner $name [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing [llength $ends]]
      }
    }
  }
}

# Worst paths of each clock at each corner, in full
proc report_paths {file} {
  set channel [open $file w]
  close $channel
  foreach corner [get_scenes] {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 1 >> $file
    report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {fanout slew cap} -digits 1 >> $file
  }
}

# Clock arrival at the registers: mean, spread and the latest register, per clock and corner.
# Each register counts once, by the late arrival that its hold checks capture with, SDC derates included.
proc report_clock_tree {channel} {
  foreach corner [get_scenes] {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set registers {}
      foreach register [all_registers -clock $name -edge_triggered] {
        dict set registers [get_full_name $register] 1
      }
      set arrivals {}
      foreach end [find_timing_paths -scenes $corner -path_group $name -path_delay min \
          -group_path_count 1000000 -endpoint_path_count 1] {
        set instance [[$end pin] instance]
        if {$instance eq "NULL"} continue
        set register [get_full_name $instance]
        if {![dict exists $registers $register]} continue
        dict set arrivals $register [sta::time_sta_ui [$end target_clk_delay]]
        dict unset registers $register
      }
      if {![dict size $arrivals]} continue
      set sorted [lsort -real -stride 2 -index 1 $arrivals]
      set sum [tcl::mathop::+ {*}[dict values $arrivals]]
      set earliest [lindex $sorted 1]
      lassign [lrange $sorted end-1 end] latest_register latest
      puts $channel [format "  %-2s %-9s %5d registers  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %5.1f ps  latest %s" \
        $corner $name [dict size $arrivals] $earliest [expr {$sum / [dict size $arrivals]}] $latest \
        [expr {$latest - $earliest}] $latest_register]
    }
  }
}

# Hold buffers, as repair_timing -hold names them, against the standard-cell area
proc report_hold_buffers {channel} {
  set cell_area 0.0
  set hold_area 0.0
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      dict incr masters [$master getName]
    }
  }
  set count 0
  puts $channel [format "  %-24s %6s %10s" cell count "area um2"]
  foreach {name number} [lsort -stride 2 -index 0 $masters] {
    set master [[ord::get_db] findMaster $name]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    puts $channel [format "  %-24s %6d %10.2f" $name $number [expr {$number * $area}]]
    incr count $number
  }
  puts $channel [format "  %-24s %6d %10.2f  (%.2f%% of %.1f um2 of standard cells)" total $count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}
