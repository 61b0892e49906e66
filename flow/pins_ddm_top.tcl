# Top pin order.
# rx pins face their lane's own pins across the feed column, so each input runs straight east.
# The OTUC pins cross the SRAM column on M6 at mid-height, where the output register sits.
set block [ord::get_db_block]
set taken {}

proc tracks {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    return [lmap y [$grid getGridY] {ord::dbu_to_microns $y}]
  }
  return [lmap x [$grid getGridX] {ord::dbu_to_microns $x}]
}

# The free track nearest the target on an edge's layer
proc put_pin {name edge layer target} {
  global taken die_width die_height
  set positions [tracks $layer]
  set best ""
  foreach position $positions {
    if {$position < 1.0 || $position > ($edge in {west east} ? $die_height : $die_width) - 1.0} continue
    if {[dict exists $taken $edge,$layer,$position]} continue
    if {$best eq "" || abs($position - $target) < abs($best - $target)} { set best $position }
  }
  dict set taken $edge,$layer,$best 1
  set length 0.192
  set width [expr {[ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]}]
  switch $edge {
    west  { set location [list [expr {$length / 2}] $best]; set size [list $length $width] }
    east  { set location [list [expr {$die_width - $length / 2}] $best]; set size [list $length $width] }
    south { set location [list $best [expr {$length / 2}]]; set size [list $width $length] }
    north { set location [list $best [expr {$die_height - $length / 2}]]; set size [list $width $length] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}
proc put_pins {names edge layer low high} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    put_pin $name $edge $layer [expr {$low + $index * $step}]
    incr index
  }
}
proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
proc lane_pin_y {name} {
  set mterm [[[ord::get_db] findMaster ddm_lane] findMTerm $name]
  set box [$mterm getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# West: each lane's rx pins at its own pins' heights
for {set index 0} {$index < $lane_count} {incr index} {
  set base [expr {$lane_y + $index * $lane_pitch}]
  for {set bit 0} {$bit < 16} {incr bit} {
    put_pin "rx_amp\[[expr {16 * $index + $bit}]\]" west $pin_layer_side [expr {$base + [lane_pin_y "rx_amp\[$bit\]"]}]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    put_pin "rx_sign\[[expr {8 * $index + $bit}]\]" west $pin_layer_side [expr {$base + [lane_pin_y "rx_sign\[$bit\]"]}]
  }
  put_pin "rx_valid\[$index\]" west $pin_layer_side [expr {$base + [lane_pin_y rx_valid]}]
}

# East: clk_otn at the middle with the OTUC bus around it.
# clk_dsp enters beside clk_otn, next to the root of the spine that feeds the lane pins, so that no trunk
# crosses the lane column; from the west edge the trunk alone took 71 ps of the rx window at SS.
set middle [expr {$die_height / 2}]
put_pin clk_otn east $pin_layer_otuc $middle
put_pin clk_dsp east $pin_layer_otuc [expr {$middle - 1.0}]
put_pins [concat [bus otuc_data 0 159] otuc_valid otuc_fs] east $pin_layer_otuc [expr {$middle - 60}] [expr {$middle + 60}]

# North: APB and status over the strip's north end, the scan outputs just west of them.
# Scan pins stay near the strip, where their buffers find rows, and never run out over the lane column.
set strip_middle [expr {$strip_x + $strip_width / 2}]
set track_step 0.128
set apb_pins [concat clk_apb rst_apb_n apb_psel apb_penable apb_pwrite [bus apb_paddr 0 11] [bus apb_pwdata 0 31] \
  [bus apb_prdata 0 31] apb_pready apb_pslverr [bus sts_lock 0 7] sts_alarm]
set apb_west [expr {$die_width - 2 - [llength $apb_pins] * $track_step}]
put_pins $apb_pins north $pin_layer_edge $apb_west [expr {$die_width - 2}]
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
put_pins [bus scan_out 0 [expr {$chains - 1}]] north $pin_layer_edge [expr {$apb_west - $chains * $track_step}] $apb_west

# South: the same order, test controls, clocks and resets beside the scan inputs
set south_pins [concat clk_test test_mode scan_en rst_dsp_n rst_otn_n]
set south_west [expr {$die_width - 2 - [llength $south_pins] * $track_step}]
put_pins $south_pins south $pin_layer_edge $south_west [expr {$die_width - 2}]
put_pins [bus scan_in 0 [expr {$chains - 1}]] south $pin_layer_edge [expr {$south_west - $chains * $track_step}] $south_west
