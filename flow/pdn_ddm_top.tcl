# Top grid.
# Rails on M1 and M2 and straps on M5 and M6 serve the strip and the feed column. M7 straps cross the whole
# die and drop onto the lanes' M6 supply pins. M8 and M9 carry power alone and take the bumps' current
# across the die to the M7 straps.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# M8 and M9 have no resistance in the platform's RC table
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 is the top's only vertical signal layer over the lanes, so its straps stay narrow. In a probe of the grid
# stage, half M7's resistance took only 0.05% off the worst drop.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# M8 and M9 straps
# The bumps stand on a 25 um grid, VDD on the odd multiples and VSS on the even ones, so a 10 um period with
# VDD straps at 2.5 and 5 um and VSS straps at 7.5 and 10 um puts a strap of the right net under every bump
# line. Four 1.48 um straps in a period carry half as much again as two at the layers' 2.0 um maximum width,
# and clear the deck's 1.0 um spacing for wide M8 and M9 by 20 nm. pdngen counts an offset from the core's
# corner to a strap's centre.
# The four straps come from one stripe command with the nets repeated. pdngen drops, without a message, a
# second stripe set on the same layer whose straps stand within about twice the layer's spacing of the first.
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set strap_period [expr {$bump_pitch / 5}]
set strap_step [expr {$strap_period / 4}]
set strap_width 1.48
add_pdn_stripe -grid top -layer M8 -nets {VDD VDD VSS VSS} -width $strap_width \
  -spacing [expr {$strap_step - $strap_width}] -pitch $strap_period -offset [expr {$strap_step - $core_y}]
add_pdn_stripe -grid top -layer M9 -nets {VDD VDD VSS VSS} -width $strap_width \
  -spacing [expr {$strap_step - $strap_width}] -pitch $strap_period -offset [expr {$strap_step - $core_x}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 arrays at pdngen's default pitch break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: the top's M7 straps land on their M6 supply pins
define_pdn_grid -name lanes -macro -cells ddm_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: their M4 supply bars meet the M5 straps, and a pair of M7 straps over each macro carries the
# current from the M6 straps to M8. The top's M7 pitch leaves the SRAM column without an M7 strap of
# either net.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE -grid_over_boundary
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.128 -pitch $sram_width \
  -offset [expr {($sram_width - 0.544 - 0.128) / 2}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid srams -layers {M7 M8}

# Bump sites, VDD on the odd multiples of 25 um and VSS on the even ones, in both directions.
# Each 16 um pad feeds its M9 strap along the pad's length, so the sources are points 2 um apart there.
set sites [open $out/bumps.rpt w]
foreach {net first} [list VDD [expr {$bump_pitch / 2}] VSS $bump_pitch] {
  for {set x $first} {$x < $die_width - 8} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y < $die_height - 8} {set y [expr {$y + $bump_pitch}]} {
      for {set step -8} {$step <= 8} {incr step 2} {
        puts $sites [format "%s M9 %.3f %.3f" $net $x [expr {$y + $step}]]
      }
    }
  }
}
close $sites

# Each bump site must lie on an M9 strap of its own net; the stage fails otherwise.
proc check_bump_sites {} {
  global out
  set block [ord::get_db_block]
  foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set channel [open $out/bumps.rpt]
  set checked 0
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    lassign $line net layer x y
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set found 0
    foreach box $straps($net) {
      lassign $box x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { set found 1; break }
    }
    if {!$found} { error "bump site $net at $x $y lies on no M9 strap of $net" }
    incr checked
  }
  close $channel
  if {$checked == 0} { error "no bump sites in $out/bumps.rpt" }
  puts "pdn: $checked bump sites, each on an M9 strap of its net"
}
