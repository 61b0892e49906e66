# SLVT share and utilization of the final database against their targets
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set design [setting DESIGN ddm_lane]
set database [setting DATABASE build/$design/6_final.odb]
set lane [setting LANE ddm_lane]
set lane_netlist [setting LANE_NETLIST build/$lane/6_final.v]
set flat [expr {$design eq "ddm_top"}]

# Targets (%)
set slvt_limit 35.0
set utilization_target [expr {$flat ? 52.0 : 58.0}]
set utilization_tolerance 1.5

# Cells the flow adds after synthesis: port and repair buffers, the clock tree and its dummy loads, hold
# buffers and antenna diodes
set added_pattern {^(input|output|place|rebuffer|split|wire|max_cap|max_length|load_slew|hold|clkload|clone)\d+$|^(clkbuf|delaybuf)_|^ANTENNA}

set failures 0
proc result {ok name figure limit {note ""}} {
  global failures
  puts [string trimright [format "%s %s %s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure $limit $note]]
  if {!$ok} { incr failures }
}
proc cannot_run {message} {
  puts "FAIL cell_mix $message"
  exit 1
}
foreach file [expr {$flat ? [list $database $lane_netlist] : [list $database]}] {
  if {![file readable $file]} { cannot_run "cannot read $file" }
}
proc microns {value} { return [ord::dbu_to_microns $value] }
proc box_area {box} {
  if {[string match *dbBox* $box]} { return [expr {[microns [$box getDX]] * [microns [$box getDY]]}] }
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}
proc physical {master} { return [regexp {^(TAPCELL|FILLER|DECAP)} $master] }

read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} { cannot_run "$database holds [$block getName], not $design" }

# Cells by Vt, and areas
set counts {L 0 R 0 SL 0}
set cells 0
set start_area 0.0
set final_area 0.0
set tap_area 0.0
set lane_copies 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $lane} { incr lane_copies }
  if {[string match TAPCELL* $master]} { set tap_area [expr {$tap_area + [box_area [$inst getBBox]]}] }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] || [physical $master]} continue
  incr cells
  dict incr counts $vt
  set area [box_area [$inst getBBox]]
  set final_area [expr {$final_area + $area}]
  if {![regexp $added_pattern [$inst getName]]} { set start_area [expr {$start_area + $area}] }
}
if {!$cells} { cannot_run "no standard cells in $database" }

# SLVT share of this level, and at the top of the whole block with every lane copy
set share [expr {100.0 * [dict get $counts SL] / $cells}]
result [expr {$share <= $slvt_limit}] slvt_share [format "%.1f%%" $share] [format "%.0f%%" $slvt_limit] \
  [format "(%d of %d cells in %s)" [dict get $counts SL] $cells $design]
if {$flat} {
  if {!$lane_copies} { cannot_run "no $lane in $design" }
  set lane_cells 0
  set lane_slvt 0
  set netlist [open $lane_netlist]
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(\S+_ASAP7_75t_(L|R|SL))\s} $line -> master vt] || [physical $master]} continue
    incr lane_cells
    if {$vt eq "SL"} { incr lane_slvt }
  }
  close $netlist
  if {!$lane_cells} { cannot_run "no standard cells in $lane_netlist" }
  set all_cells [expr {$cells + $lane_copies * $lane_cells}]
  set all_slvt [expr {[dict get $counts SL] + $lane_copies * $lane_slvt}]
  result [expr {100.0 * $all_slvt <= $slvt_limit * $all_cells}] slvt_share_block [format "%.1f%%" [expr {100.0 * $all_slvt / $all_cells}]] \
    [format "%.0f%%" $slvt_limit] "($all_slvt of $all_cells cells, $lane_copies copies of $lane)"
}

# Utilization of the free area, which is the rows less their taps.
# The netlist's own cells are counted at their final size, so resizing by timing repair shows here.
set free_area [expr {-$tap_area}]
foreach row [$block getRows] {
  set free_area [expr {$free_area + [box_area [$row getBBox]]}]
}
if {$free_area <= 0} { cannot_run "no rows in $database" }
set start [expr {100.0 * $start_area / $free_area}]
result [expr {abs($start - $utilization_target) <= $utilization_tolerance}] utilization [format "%.1f%%" $start] \
  [format "%.0f%%" $utilization_target] [format "(netlist cells at the start, %.1f%% with the flow's cells)" \
  [expr {100.0 * $final_area / $free_area}]]

if {$failures} {
  puts "cell_mix: $failures targets missed"
  exit 1
}
puts "cell_mix: all targets met"
