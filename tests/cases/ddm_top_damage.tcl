# ddm_top floorplan faults for the floorplan check's failure test, applied in memory after read_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Lowest SRAM, mirrored so that its pins face east
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {$sram eq "" || [[$inst getBBox] yMin] < [[$sram getBBox] yMin]} { set sram $inst }
}
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setPlacementStatus $status
set box [$sram getBBox]

# Its share of the column's west keep-out cut out
set west_keepouts {}
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
  if {[$keepout xMax] == [$box xMin] && [$keepout yMin] < [$box yMax] && [$keepout yMax] > [$box yMin]} {
    lappend west_keepouts $blockage
  }
}
foreach blockage $west_keepouts {
  set keepout [$blockage getBBox]
  lassign [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] x0 y0 x1 y1
  odb::dbBlockage_destroy $blockage
  if {$y0 < [$box yMin]} { odb::dbBlockage_create $block $x0 $y0 $x1 [$box yMin] }
  if {$y1 > [$box yMax]} { odb::dbBlockage_create $block $x0 [$box yMax] $x1 $y1 }
}

# otuc_valid from the east edge to the north edge, over the lane column
set die [$block getDieArea]
set bterm [$block findBTerm otuc_valid]
set layer [$tech findLayer M7]
foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
set bpin [odb::dbBPin_create $bterm]
set x [expr {[$die xMin] + [$die dx] / 4}]
set width [$layer getWidth]
set length [ord::microns_to_dbu 0.192]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $length}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED

puts "damage: [$sram getName] at [$sram getOrient] without its west keep-out, otuc_valid on the north edge"
