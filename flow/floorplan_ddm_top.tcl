# Top outline, lanes and SRAMs.
# From west to east: a column for the rx input buffers, the lane column, the top's strip and the SRAM column.
# Thin bands of rows run along the south and north edges for the scan entry and the scan output buffers,
# which sit under their pins. The strip's width follows from the top's cell area at the target utilization,
# or from its vertical wiring (strip_min_width) where that needs more.
set row_height 0.27
set site_width 0.054
set lane [[ord::get_db] findMaster ddm_lane]
set sram [[ord::get_db] findMaster fakeregfile_128x64]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
proc on_sites {value} {
  global site_width
  return [expr {ceil($value / $site_width - 1e-6) * $site_width}]
}

set band_height [expr {$band_rows * $row_height}]
set core_height [expr {ceil(($lane_count * $lane_pitch + $band_height) / $row_height) * $row_height}]
set lane_x [expr {$core_margin + $feed_column}]

# The strip alone is the free area. The bands and the feed column hold only the cells under their pins.
# Every strip row ends in two tap cells, which take their share first.
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set strip_rows [expr {round($core_height / $row_height) - 2 * $band_rows}]
set strip_height [expr {$strip_rows * $row_height}]
set taps_area [expr {2 * $tap_area * $strip_rows}]
set area_width [on_sites [expr {($cell_area / $core_utilization + $taps_area) / $strip_height}]]
set strip_width [expr {max($area_width, [on_sites $strip_min_width])}]
set strip_x [on_sites [expr {$lane_x + $lane_width + $lane_keepout}]]
set sram_x [expr {$strip_x + $strip_width + $sram_keepout}]
set core_right [expr {$sram_x + $sram_width}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, strip %.3f um wide (%.3f um at %.0f%%)" \
  $die_width $die_height $strip_width $area_width [expr {100 * $core_utilization}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right [expr {$core_margin + $core_height}]]

# The core's east edge lands on the site grid, and the SRAM column sits flush with it
set core_right [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMax]]
set sram_x [expr {$core_right - $sram_width}]

# Rows only where cells may go: the feed column and the strip beside the lanes, and the full width of the
# two bands. No row crosses a channel or a keep-out, so no tap lands there either.
set column_bottom [ord::microns_to_dbu [expr {$core_margin + $band_height}]]
set column_top [ord::microns_to_dbu [expr {$core_margin + $core_height - $band_height}]]
set row_end [expr {$sram_x - $sram_keepout}]
proc add_row {name site orient x_from x_to y} {
  set sites [expr {int(floor(($x_to - $x_from) / [ord::dbu_to_microns [$site getWidth]] + 1e-6))}]
  odb::dbRow_create [ord::get_db_block] $name $site [ord::microns_to_dbu $x_from] $y $orient HORIZONTAL $sites [$site getWidth]
}
foreach row [[ord::get_db_block] getRows] {
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [[$row getBBox] yMin]
  odb::dbRow_destroy $row
  if {$y >= $column_bottom && $y < $column_top} {
    add_row ${name}_feed $site $orient $core_margin $lane_x $y
    add_row ${name}_strip $site $orient $strip_x $row_end $y
  } else {
    add_row $name $site $orient $core_margin $row_end $y
  }
}

# Lanes, lane 0 at the bottom, and each lane's two SRAMs beside it
proc place_fixed {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "floorplan: no instance $name" }
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  return $inst
}
set lanes {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ddm_lane"} { lappend lanes [$inst getName] }
  if {$master eq "fakeregfile_128x64"} { lappend srams [$inst getName] }
}
if {[llength $lanes] != $lane_count || [llength $srams] != 2 * $lane_count} {
  error "floorplan: found [llength $lanes] lanes and [llength $srams] SRAMs"
}
# The lanes' pins stay on the M4 tracks when the lane origin is a whole number of track pitches
set lane_y [expr {$core_margin + $band_height}]
if {abs($lane_y / 0.048 - round($lane_y / 0.048)) > 1e-6} {
  error "floorplan: lane origin $lane_y um is off the M4 track grid"
}
for {set index 0} {$index < $lane_count} {incr index} {
  set y [expr {$lane_y + $index * $lane_pitch}]
  place_fixed u_lane$index $lane_x $y
  place_fixed "g_buffer\\\[$index\\\].u_sram_even/u_ram" $sram_x $y
  place_fixed "g_buffer\\\[$index\\\].u_sram_odd/u_ram" $sram_x [expr {$y + $sram_height}]
}

# Keep-outs.
# The lane column, its channels and its east edge hold no cells. The SRAMs keep cells off their pin side
# alone, since they abut each other and the core's east edge everywhere else.
odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $lane_x] $column_bottom [ord::microns_to_dbu $strip_x] $column_top
odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu [expr {$sram_x - $sram_keepout}]] \
  [ord::microns_to_dbu $core_margin] [ord::microns_to_dbu $sram_x] [ord::microns_to_dbu [expr {$core_margin + $core_height}]]
