# Static drop of the top's grid, fed at the bump points, with each lane and SRAM at its stated power.
# By default it reads the grid stage alone. With IR_INSTANCE_POWER, sign-off's power/instances.tsv of the
# final database, each of the top's own cells draws its power from that report too, and with IR_LIMIT_PCT
# each rail is judged against the limit (PASS or FAIL lines). Sign-off's own ir check cannot take each SRAM
# at the specification's 1.5 mW: it adds its macro_mw to the SRAM Liberty's power (about 4.3 mW) and stops
# on an adder below zero.
proc fail {message} {
  puts "ir_probe: FAIL $message"
  if {[info exists ::env(IR_LIMIT_PCT)]} { puts "FAIL ir_drop $message" }
  exit 1
}

foreach name {OUT_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set out $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set database [expr {[info exists ::env(IR_DATABASE)] ? $::env(IR_DATABASE) : "$out/2_pdn.odb"}]
set sources_file [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "signoff/ddm_top_sources.toml"}]
foreach file [list $database $sources_file $platform/config.mk] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# Supply at the typical corner, as sign-off takes it
set channel [open $platform/config.mk]
set found [regexp -line {^\s*export\s+TC_VOLTAGE\s*\??=\s*([0-9.]+)} [read $channel] line supply]
close $channel
if {!$found || $supply <= 0} { fail "no TC_VOLTAGE in the platform's config.mk" }

# Feed points
set channel [open $sources_file]
set net ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*sources\.(\w+)\s*=\s*\[} $line match net]} {
    set points($net) {}
  } elseif {[regexp {^\s*\]} $line]} {
    set net ""
  } elseif {$net ne "" && [regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line match layer x y]} {
    lappend points($net) $layer $x $y
  }
}
close $channel
foreach net {VDD VSS} {
  if {![info exists points($net)] || [llength $points($net)] == 0} { fail "$sources_file lists no points for $net" }
}

if {[catch {read_db $database} message]} { fail "read_db $database: $message" }
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Kit sheet resistances (ohm per square, ohm per cut).
# No Liberty is read and no layer RC is set, so the solver takes these from the database. M8 and M9 have
# none in the platform.
set resistances {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {name ohms} $resistances {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { fail "no layer $name in the technology" }
  $layer setResistance $ohms
}

# Instance powers (W)
set lane_power 0.0297
set sram_power 0.0015
set loads {}
set lanes 0
set srams 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ddm_lane {
      set_pdnsim_inst_power -inst [$inst getName] -power $lane_power
      dict set loads [$inst getName] lane
      incr lanes
    }
    fakeregfile_128x64 {
      set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
      dict set loads [$inst getName] SRAM
      incr srams
    }
  }
}
if {$lanes == 0 || $srams == 0} { fail "$database holds $lanes lanes and $srams SRAMs" }
set total [expr {1e3 * ($lanes * $lane_power + $srams * $sram_power)}]
puts [format "ir_probe: %d lanes at %.1f mW, %d SRAMs at %.1f mW, %.1f mW at %.2f V" \
  $lanes [expr {1e3 * $lane_power}] $srams [expr {1e3 * $sram_power}] $total $supply]

# The top's own cells, at sign-off's power of each instance
if {[info exists ::env(IR_INSTANCE_POWER)]} {
  set report $::env(IR_INSTANCE_POWER)
  if {![file readable $report]} { fail "cannot read $report" }
  set channel [open $report]
  if {[gets $channel header] < 0 || [lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    fail "$report: the header is not sign-off's power/instances.tsv"
  }
  # The report prints names without the database's escapes
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
  }
  set cells 0
  set cell_power 0.0
  while {[gets $channel row] >= 0} {
    set fields [split $row \t]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $watts]} { fail "$report: cannot read the line '$row'" }
    if {![dict exists $names $name]} { fail "$report names $name, which $database does not hold" }
    set name [dict get $names $name]
    if {[dict exists $loads $name] || $watts <= 0} continue
    set_pdnsim_inst_power -inst $name -power $watts
    dict set loads $name cell
    incr cells
    set cell_power [expr {$cell_power + $watts}]
  }
  close $channel
  if {$cells == 0} { fail "$report gives no cell a power" }
  puts [format "ir_probe: %d of the top's cells at %.1f mW from %s" $cells [expr {1e3 * $cell_power}] $report]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# The solver feeds a net over every shape of its pins, which on M9 would hold each strap at the supply.
# The pins therefore become plain wires, and one square pin as wide as the strap goes on each feed point.
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  set wire [odb::dbSWire_create $db_net ROUTED]
  set straps {}
  foreach swire [$db_net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach port [$db_net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        if {[$layer getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$db_net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $db_net ${net}_feed] }
  set pin [odb::dbBPin_create $port]
  foreach {layer x y} $points($net) {
    if {$layer ne "M9"} { fail "$net feed point at $x $y is on $layer, not on M9" }
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set strap {}
    foreach box $straps {
      lassign $box x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { set strap $box; break }
    }
    if {$strap eq ""} { fail "$net feed point at $x $y lies on no M9 strap of $net" }
    lassign $strap x0 y0 x1 y1
    set side [expr {min($x1 - $x0, $y1 - $y0)}]
    set left [expr {min(max($px - $side / 2, $x0), $x1 - $side)}]
    set bottom [expr {min(max($py - $side / 2, $y0), $y1 - $side)}]
    odb::dbBox_create $pin [$tech findLayer M9] $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]
  }
  $pin setPlacementStatus FIRM
  puts "ir_probe: $net fed at [expr {[llength $points($net)] / 3}] points"
}

# Solve each rail
foreach net {VDD VSS} {
  set voltages $out/ir_$net.voltage.csv
  file delete $voltages
  if {[catch {analyze_power_grid -net $net -voltage_file $voltages -enable_em \
        -em_outfile $out/ir_$net.current.csv} message]} {
    fail "analyze_power_grid on $net: $message"
  }
  if {![file readable $voltages]} { fail "analyze_power_grid wrote no $voltages" }

  # The worst of the instances that draw current
  set channel [open $voltages]
  gets $channel
  set listed {lane 0 SRAM 0 cell 0}
  while {[gets $channel row] >= 0} {
    lassign [split $row ,] inst terminal layer x y volts
    if {![dict exists $loads $inst]} continue
    set class [dict get $loads $inst]
    dict incr listed $class
    set name [string map {\\ {}} $inst]
    if {![string is double -strict $volts]} { fail "$voltages: no voltage for $name" }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {![info exists worst($class)] || $drop > [lindex $worst($class) 0]} {
      set worst($class) [list $drop $name $x $y]
    }
  }
  close $channel
  if {[dict get $listed lane] != $lanes || [dict get $listed SRAM] != $srams} {
    fail "$voltages holds [dict get $listed lane] of $lanes lanes and [dict get $listed SRAM] of $srams SRAMs"
  }

  set classes [lmap class {lane SRAM cell} { expr {[info exists worst($class)] ? $class : [continue]} }]
  set rail [lindex [lsort -real -index 0 -decreasing [lmap class $classes { set worst($class) }]] 0]
  foreach {label entry} [list "worst" $rail {*}[concat {*}[lmap class $classes { list "  $class" $worst($class) }]]] {
    lassign $entry drop name x y
    puts [format "ir_probe: %s %-6s %5.2f %% %5.1f mV at %s (%.1f, %.1f)" \
      $net $label [expr {100 * $drop / $supply}] [expr {1e3 * $drop}] $name $x $y]
  }
  if {[info exists ::env(IR_LIMIT_PCT)]} {
    lassign $rail drop name
    set percent [expr {100 * $drop / $supply}]
    puts [format "%s ir_drop_%s %.2f%% %s%% (at %s)" [expr {$percent <= $::env(IR_LIMIT_PCT) ? "PASS" : "FAIL"}] \
      $net $percent $::env(IR_LIMIT_PCT) $name]
    if {$percent > $::env(IR_LIMIT_PCT)} { set failed 1 }
  }
  unset worst
}
if {[info exists failed]} { exit 1 }
