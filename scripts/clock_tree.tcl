# Clock insertion and skew at SS against the clock-tree targets, in sta
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set design [setting DESIGN ddm_lane]
set netlist [setting NETLIST build/$design/6_final.v]
set spef [setting SPEF build/$design/6_final_ss.spef]
set sdc [setting SDC constraints/${design}_func.sdc]
set lane [setting LANE ddm_lane]
set lane_netlist [setting LANE_NETLIST build/$lane/6_final.v]
set lane_spef [setting LANE_SPEF build/$lane/6_final_ss.spef]
set flat [expr {$design eq "ddm_top"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_libs [expr {$flat ? "$platform/lib/NLDM/fakeregfile_128x64.lib" : ""}]

# Targets (ps)
set insertion_limits {clk_dsp 595 clk_otn 350}
set skew_limit 80
set dsp_skew_limit 100

set failures 0
proc result {ok name figure limit {note ""}} {
  global failures
  puts [string trimright [format "%s %s %s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure $limit $note]]
  if {!$ok} { incr failures }
}
proc cannot_run {message} {
  puts "FAIL clock_tree $message"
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
set files [list $netlist $spef $sdc {*}$macro_libs]
if {$flat} { lappend files $lane_netlist $lane_spef }
foreach file $files {
  if {![file readable $file]} { cannot_run "cannot read $file" }
}

# SS Liberty of the three Vts, and the SRAM at the top.
# The kit's SIMPLE libraries carry timing groups on output pins (STA-1212), which the flow ignores too.
suppress_msg 1212
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib*]
  }
}
foreach lib $macro_libs { read_liberty $lib }

# Netlists, constraints and parasitics.
# At the top the lanes are linked from their own netlist, and each copy gets the lane's parasitics.
if {$flat} { read_verilog $lane_netlist }
read_verilog $netlist
clean {link_design $design}
set ::clock_tree_built 1
clean {read_sdc $sdc}
set_propagated_clock [all_clocks]
set parasitics [list {} $spef]
set lane_copies {}
if {$flat} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne $lane} continue
    lappend lane_copies [get_full_name $cell]
    lappend parasitics [get_full_name $cell] $lane_spef
  }
  if {![llength $lane_copies]} { cannot_run "no $lane in $design" }
}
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

# The targets are the tree's own delays, so the SDC's derates are taken off
unset_timing_derate

# Arrival of the active edge at every register and latch, by clock. SRAM clock pins stand outside the skew
# with a window of their own (flat timing), and lane copies count by their own registers. A clock gate is a
# cell of the tree, not a register. A falling-edge flop or a latch that opens low counts from the clock's
# falling edge.
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set fall_time [lindex [$clock waveform] 1]
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} continue
    set falling [regexp {^(DFFL|SDFL|DLL)} $cell]
    set arrival [get_property $pin arrival_max_[expr {$falling ? "fall" : "rise"}]]
    if {![string is double -strict $arrival]} { cannot_run "no arrival at [get_full_name $pin]" }
    if {$falling} { set arrival [expr {$arrival - [sta::time_sta_ui $fall_time]}] }
    dict lappend arrivals $name [list [get_full_name $pin] $arrival]
  }
}
if {![dict size $arrivals]} { cannot_run "no clocked registers" }

proc spread {entries} {
  set times [lmap entry $entries {lindex $entry 1}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
proc latest {entries} {
  return [lindex [lsort -real -index 1 $entries] end 0]
}

# clk_test clocks only the scan entry registers and their lockup latches in this mode, which are timed
# against its pin
dict for {name entries} $arrivals {
  if {$name eq "clk_test"} continue

  # Groups: each lane copy on its own at the top, the level's own flops together
  set groups {}
  foreach entry $entries {
    set group $design
    if {[regexp {^([^/]+)/} [lindex $entry 0] -> first] && $first in $lane_copies} { set group $first }
    dict lappend groups $group $entry
  }

  # Insertion from this level's clock pin. At the top, clk_dsp is judged at the lane flops.
  if {[dict exists $insertion_limits $name]} {
    set limit [dict get $insertion_limits $name]
    set judged $entries
    if {$flat && $name eq "clk_dsp"} {
      set judged {}
      foreach copy $lane_copies { lappend judged {*}[dict get $groups $copy] }
    }
    set maximum [lindex [spread $judged] 1]
    result [expr {$maximum <= $limit}] insertion_$name [format "%.1fps" $maximum] ${limit}ps \
      "(from the $design pin, latest [latest $judged])"
  }

  # Skew within each lane and within the level's own flops
  set worst -1.0
  dict for {group members} $groups {
    lassign [spread $members] earliest last
    if {$last - $earliest > $worst} {
      set worst [expr {$last - $earliest}]
      set worst_group $group
    }
  }
  result [expr {$worst <= $skew_limit}] skew_$name [format "%.1fps" $worst] ${skew_limit}ps \
    "(worst in $worst_group of [dict size $groups])"
  if {$flat && $name eq "clk_dsp"} {
    lassign [spread $entries] earliest last
    result [expr {$last - $earliest <= $dsp_skew_limit}] skew_clk_dsp_all [format "%.1fps" [expr {$last - $earliest}]] \
      ${dsp_skew_limit}ps "(lanes and top, [llength $entries] registers)"
  }
}

if {$failures} {
  puts "clock_tree: $failures targets missed"
  exit 1
}
puts "clock_tree: all targets met"
