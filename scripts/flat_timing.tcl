# Flat timing of the top with every lane copy, one corner and mode a session, in sta
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set corner [setting CORNER ss]
set mode [setting MODE func]
set platform $::env(FLOW_HOME)/platforms/asap7

# Final netlists and parasitics of both levels
set top [setting TOP ddm_top]
set lane [setting LANE ddm_lane]
set top_netlist [setting TOP_NETLIST build/$top/6_final.v]
set lane_netlist [setting LANE_NETLIST build/$lane/6_final.v]
set top_spef [string map [list CORNER $corner] [setting TOP_SPEF build/$top/6_final_CORNER.spef]]
set lane_spef [string map [list CORNER $corner] [setting LANE_SPEF build/$lane/6_final_CORNER.spef]]
set sdc [setting SDC constraints/${top}_$mode.sdc]
set sram fakeregfile_128x64
set sram_lib $platform/lib/NLDM/$sram.lib

# SRAM clock pins lead their launching flops by at least this much at FF and at most this much at SS (ps)
set sram_lead 25.0
set sram_lead_bound 100.0

set failures 0
proc result {ok name figure limit {note ""}} {
  global failures
  puts [string trimright [format "%s %s %s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure $limit $note]]
  if {!$ok} { incr failures }
}
proc cannot_run {message} {
  global corner mode
  puts "FAIL flat_timing_${mode}_$corner $message"
  exit 1
}
# A lane output that the top leaves open has no net there, though the lane's SPEF names it
proc open_lane_output {warning} {
  if {![regexp {^Warning 1655: .* line \d+, \S+ not connected to net (\S+)\.$} $warning -> net]} { return 0 }
  set pin [get_pins -quiet $net]
  return [expr {$pin ne "" && [get_property $pin direction] eq "output" && [get_nets -quiet -of_objects $pin] in {"" NULL}}]
}
# A command run in the caller's scope. An error or any other warning stops the check.
proc clean {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} error]
  set messages [sta::redirect_string_end]
  if {$failed} { cannot_run $error }
  set warnings {}
  foreach warning [regexp -all -inline {Warning[^\n]*} $messages] {
    if {![open_lane_output $warning]} { lappend warnings $warning }
  }
  if {[llength $warnings]} { cannot_run "[llength $warnings] warnings, the first: [lindex $warnings 0]" }
  return $messages
}
if {$corner ni {ss tt ff}} { cannot_run "unknown corner $corner" }
foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc $sram_lib] {
  if {![file readable $file]} { cannot_run "cannot read $file" }
}

# Liberty of the corner. The SRAM has a typical view only, which the SDC derates.
# The kit's SIMPLE libraries carry timing groups on output pins (STA-1212), which the flow ignores too.
suppress_msg 1212
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_[string toupper $corner]_nldm_${date}.lib*]
  }
}
read_liberty $sram_lib

# Both levels linked into one netlist, the top's constraints, and parasitics for each lane copy
read_verilog $lane_netlist
read_verilog $top_netlist
clean {link_design $top}
set ::clock_tree_built 1
clean {read_sdc $sdc}
# The trees are built: every clock is propagated, as in the flow's stages after the tree and in sign-off
set_propagated_clock [all_clocks]
set parasitics [list {} $top_spef]
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $lane} { lappend parasitics [get_full_name $cell] $lane_spef }
}
if {[llength $parasitics] == 2} { cannot_run "no $lane in $top" }
foreach {path file} $parasitics {
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  clean {read_spef {*}$options $file}
}
# Every driver of a net carries parasitics. An output left open, or an input port that nothing reads,
# has no net and needs none.
set unannotated {}
foreach line [split [clean {report_parasitic_annotation -report_unannotated}] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} continue
  # A tie cell that nothing reads gets no wire
  if {$pin ne "" && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
      && ![llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} continue
  if {$pin eq "" && [get_ports -quiet $name] ne "" && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} continue
  lappend unannotated $name
}
if {[llength $unannotated]} { cannot_run "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]" }
puts "flat_timing: $top with [expr {[llength $parasitics] / 2 - 1}] copies of $lane, $mode at $corner"

# Setup and hold over every endpoint
foreach {check delay} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} { cannot_run "no $check checks" }
  result [expr {$worst >= 0}] ${check}_${mode}_$corner [format "%+.1fps" $worst] 0ps \
    [format "(TNS %.1fps, worst at %s)" $total [get_full_name [$path pin]]]
}

# SRAM clock window.
# Each SRAM clock pin is scheduled ahead of the flops that launch into its inputs: at least sram_lead at FF
# for hold, and at most sram_lead_bound at SS, which the lane's write budget takes off its wr_* outputs.
# The lead is a property of the tree, so it is read without the SDC's derates, from the early arrival of
# the launching flop and the late one of the SRAM pin at FF, and the other way round at SS. Every pin is
# judged on its own, and a pin with no launching flop fails.
if {$mode eq "func" && $corner in {ss ff}} {
  unset_timing_derate
  set pins_of_clock {wclk {wen_in waddr_in* wdata_in* wmask_in*} rclk {ren_in raddr_in*}}
  if {$corner eq "ff"} {
    lassign {sram_clock_lead_ff min max} check start_kind sram_kind
  } else {
    lassign {sram_clock_lead_ss max min} check start_kind sram_kind
  }
  set worst ""
  set clock_pins 0
  set outside 0
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne $sram} continue
    set name [get_full_name $cell]
    dict for {clock_pin inputs} $pins_of_clock {
      incr clock_pins
      set sram_arrival [get_property [get_pins $name/$clock_pin] arrival_${sram_kind}_rise]
      if {![string is double -strict $sram_arrival]} { cannot_run "no clock at $name/$clock_pin" }
      set sinks [get_pins [lmap input $inputs {string cat $name/ $input}]]
      set leads {}
      foreach start [get_fanin -to $sinks -flat -startpoints_only] {
        if {![regexp {^(DFF|SDF)} [get_property [$start instance] ref_name]]} continue
        lappend leads [list [expr {[get_property $start arrival_${start_kind}_rise] - $sram_arrival}] [get_full_name $start]]
      }
      if {![llength $leads]} {
        result 0 $check none "" "($name/$clock_pin has no launching flop)"
        incr outside
        continue
      }
      set leads [lsort -real -index 0 $leads]
      set judged [lindex $leads [expr {$corner eq "ff" ? 0 : "end"}]]
      lassign $judged lead from
      set inside [expr {$corner eq "ff" ? $lead >= $sram_lead : $lead <= $sram_lead_bound}]
      if {!$inside} {
        result 0 $check [format "%.1fps" $lead] [expr {$corner eq "ff" ? "${sram_lead}ps" : "${sram_lead_bound}ps"}] \
          "($name/$clock_pin from $from)"
        incr outside
      }
      if {$worst eq "" || ($corner eq "ff" ? $lead < [lindex $worst 0] : $lead > [lindex $worst 0])} {
        set worst [list $lead "$name/$clock_pin from $from"]
      }
    }
  }
  if {!$clock_pins} { cannot_run "no SRAM clock pin" }
  if {!$outside} {
    result 1 $check [format "%.1fps" [lindex $worst 0]] [expr {$corner eq "ff" ? "${sram_lead}ps" : "${sram_lead_bound}ps"}] \
      "($clock_pins clock pins, worst [lindex $worst 1])"
  }
}

if {$failures} {
  puts "flat_timing: $failures targets missed"
  exit 1
}
puts "flat_timing: all targets met"
