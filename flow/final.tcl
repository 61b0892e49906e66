# Fill, final checks, netlist, parasitics per corner and the sign-off view of timing
set corners {ss tt ff}
source flow/corners.tcl
source flow/stage_report.tcl
source flow/$design.cfg.tcl
source flow/$design.route.cfg.tcl
load_design $out/5_eco.odb

# Tie-offs of the scan outputs.
# Synthesis drove each scan_out bit from a tie cell through a buffer, and stitching moved the port to its
# chain's tail. Those buffers and the tie cell are left without loads, and the netlist writer would print
# their nets under the port's name as a second driver, so they go before fill.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {![string match {scan_out\[*\]} [$net getName]] || [llength [$net getBTerms]] > 0} continue
  if {[llength [$net getITerms]] != 1} continue
  set driver [[lindex [$net getITerms] 0] getInst]
  set tie_nets {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend tie_nets [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  foreach tie_net $tie_nets {
    if {[llength [$tie_net getITerms]] != 1 || [llength [$tie_net getBTerms]] > 0} continue
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} continue
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
puts "final: $removed loadless scan_out tie-off buffers removed"

# Fill.
# The placer fills each gap with the implant of its neighbours (DPL-0050 names a missing one), so each
# filler that the settings name is used in all three Vts.
set fillers {}
foreach master $filler_cells {
  foreach vt {L R SL} {
    lappend fillers [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$vt]
  }
}
filler_placement [lsort -unique $fillers]
check_placement -verbose

# Supplies.
# global_connect passes over cells marked do-not-touch, which left the supply pins of the rx inputs'
# delay lines on no net, so the marks are lifted while it runs.
set kept [lmap inst [[ord::get_db_block] getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $kept { $inst setDoNotTouch 0 }
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }

write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/6_final.v

# Parasitics.
# The platform's rules hold a single model, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final_ss.spef
foreach corner {tt ff} {
  file copy -force $out/6_final_ss.spef $out/6_final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/6_final_$corner.spef
}

# Reports
set summary [open $out/final_summary.rpt w]
puts $summary "$design final, extracted"
report_slack $summary
puts $summary "  clock arrival (late, derated):"
report_clock_tree $summary
puts $summary "  hold buffers:"
report_hold_buffers $summary
close $summary
report_paths $out/final_timing.rpt
report_clock_skew -setup -digits 1 > $out/final_skew.rpt
report_clock_skew -hold -digits 1 >> $out/final_skew.rpt
report_clock_latency -digits 1 >> $out/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt

