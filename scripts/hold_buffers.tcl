# Hold-buffer area of one level against its target, with the hold slack of one mode at one corner, in sta
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set design [setting DESIGN ddm_lane]
set corner [setting CORNER ss]
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist [setting NETLIST build/$design/6_final.v]
set spef [string map [list CORNER $corner] [setting SPEF build/$design/6_final_CORNER.spef]]
set mode [setting MODE func]
set sdc [setting SDC constraints/${design}_$mode.sdc]
set macro_libs [expr {$design eq "ddm_top" ? "$platform/lib/NLDM/fakeregfile_128x64.lib build/ddm_lane/ddm_lane_CORNER.lib" : ""}]
set macro_libs [string map [list CORNER $corner] [setting MACRO_LIBS $macro_libs]]

# repair_timing -hold names its buffers hold1, hold2 and so on, and the rx inputs' delay lines rx_delay1 on
set hold_pattern {^(hold|rx_delay)\d+$}
set limit [expr {$design eq "ddm_top" ? 10.0 : 8.0}]

proc cannot_run {message} {
  global corner mode
  puts "FAIL hold_buffers_${corner}_$mode $message"
  exit 1
}
# A command run in the caller's scope. An error or any warning stops the check.
proc clean {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} error]
  set messages [sta::redirect_string_end]
  if {$failed} { cannot_run $error }
  set warnings [regexp -all -inline {Warning[^\n]*} $messages]
  if {[llength $warnings]} { cannot_run "[llength $warnings] warnings, the first: [lindex $warnings 0]" }
  return $messages
}
if {$corner ni {ss tt ff}} { cannot_run "unknown corner $corner" }
if {$mode ni {func shift}} { cannot_run "unknown mode $mode" }
foreach file [list $netlist $spef $sdc {*}$macro_libs] {
  if {![file readable $file]} { cannot_run "cannot read $file" }
}

# Liberty of the corner.
# The kit's SIMPLE libraries carry timing groups on output pins (STA-1212), which the flow ignores too.
suppress_msg 1212
set libraries {}
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_[string toupper $corner]_nldm_${date}.lib*]
  }
}
lappend libraries {*}$macro_libs
foreach lib $libraries { read_liberty $lib }

# Netlist, constraints and parasitics
read_verilog $netlist
clean {link_design $design}
set ::clock_tree_built 1
clean {read_sdc $sdc}
# The tree is built: every clock is propagated, as in the flow's stages after the tree and in sign-off
set_propagated_clock [all_clocks]
clean {read_spef $spef}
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

# Hold slack
set worst inf
set total 0.0
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} { cannot_run "no hold checks" }
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} { set total [expr {$total + $slack}] }
}

# Standard-cell and hold-buffer area, by the Liberty area of each cell
set areas {}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![dict exists $areas $master]} {
    dict set areas $master [get_property [lindex [get_lib_cells */$master] 0] area]
  }
  set area [dict get $areas $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_pattern [get_full_name $cell]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0} { cannot_run "no standard cells in $netlist" }

set share [expr {100.0 * $hold_area / $cell_area}]
set ok [expr {$share < $limit}]
puts [format "%s hold_buffers_%s_%s %.2f%% %.0f%% (%d buffers, %.2f of %.1f um2, hold worst %+.1fps TNS %.1fps)" \
  [expr {$ok ? "PASS" : "FAIL"}] $corner $mode $share $limit $hold_count $hold_area $cell_area $worst $total]
if {!$ok} { exit 1 }
