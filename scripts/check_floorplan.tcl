# Floorplan and scan targets, held against the placed database and the flow's settings
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$design.cfg.tcl"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/3_place.odb"}]
set failures 0

proc result {ok name detail} {
  global failures
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}
proc microns {value} { return [ord::dbu_to_microns $value] }
proc box_area {box} {
  if {[string match *dbBox* $box]} { return [expr {[microns [$box getDX]] * [microns [$box getDY]]}] }
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}
proc layer_number {name} { return [string range $name 1 end] }

# A missing database fails the check
if {![file exists $database]} {
  result 0 database "$database is missing"
  exit 1
}

source $settings
foreach lib [lsort [glob $out/liberty/*.lib]] { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $database
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# Faults of a failure test, in memory only
if {[info exists ::env(FLOORPLAN_DAMAGE)]} { source $::env(FLOORPLAN_DAMAGE) }

set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers and supply pins
set top_layer [expr {$design eq "ddm_lane" ? "M6" : "M7"}]
result [expr {[layer_number $max_route_layer] <= [layer_number $top_layer]}] routing_layers \
  "flow routes $min_route_layer to $max_route_layer, limit $top_layer"
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
  }
}
result [expr {[dict keys $supply_layers] eq [list $supply_pin_layer] && $supply_pin_layer eq [expr {$design eq "ddm_lane" ? "M6" : "M9"}]}] \
  supply_pins "supply pins on [lsort [dict keys $supply_layers]]"

# Utilization: the netlist as placed first (scan flops in, taps and placement buffers out)
set start_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [box_area [$inst getBBox]]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set placed_area [expr {$placed_area + $area}]
  if {[regexp {^(input|output|place|rebuffer|split|wire|max_cap|max_length|load_slew)\d+$} [$inst getName]]} continue
  set start_area [expr {$start_area + $area}]
}

# The flow builds rows only where cells may go, so their area less the taps is the free area.
# At the top only the strip's rows count, since the bands and the feed column hold just the cells under pins.
set free_rows {}
foreach row [$block getRows] {
  if {$design eq "ddm_top" && ![string match *_strip [$row getName]]} continue
  lappend free_rows [$row getBBox]
}
set free_area 0.0
set free_x0 inf; set free_y0 inf; set free_x1 -inf; set free_y1 -inf
foreach box $free_rows {
  set free_area [expr {$free_area + [box_area $box]}]
  set free_x0 [expr {min($free_x0, [$box xMin])}]
  set free_y0 [expr {min($free_y0, [$box yMin])}]
  set free_x1 [expr {max($free_x1, [$box xMax])}]
  set free_y1 [expr {max($free_y1, [$box yMax])}]
}
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$x >= $free_x0 && $x < $free_x1 && $y >= $free_y0 && $y < $free_y1} {
    set free_area [expr {$free_area - [box_area [$inst getBBox]]}]
  }
}
set target [expr {$design eq "ddm_lane" ? 58.0 : 52.0}]
set start [expr {100.0 * $start_area / $free_area}]
set placed [expr {100.0 * $placed_area / $free_area}]
result [expr {abs(100.0 * $core_utilization - $target) < 0.01}] utilization_setting \
  [format "flow sizes for %.1f%%, target %.0f%%" [expr {100.0 * $core_utilization}] $target]
result [expr {abs($start - $target) <= 1.5}] utilization_start [format "%.1f%% of the free area, target %.0f%%" $start $target]
result [expr {$placed <= 75.0}] utilization_placed [format "%.1f%% after placement and repair" $placed]

# Outline
set width [microns [$die dx]]
set height [microns [$die dy]]
if {$design eq "ddm_lane"} {
  set channel [expr {$lane_pitch - $height}]
  result [expr {$height >= 55.2 && $channel <= 12.0}] lane_height [format "%.2f um, channel %.2f um at a pitch of %.1f um" $height $channel $lane_pitch]
  set aspect [expr {$width / $height}]
  result [expr {$aspect >= 3.0 && $aspect <= 4.0}] lane_aspect [format "%.2f:1, target about 3.5:1" $aspect]
}

# Pin sides
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc expected_side {name} {
  global design pin_sides
  if {$design eq "ddm_lane"} { return [expr {[string match rx_* $name] ? "west" : "east"}] }
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} { return $edge }
  }
  return unknown
}
set wrong {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set edge [side $bterm]
  if {$edge ne [expected_side $name]} { lappend wrong "$name on $edge" }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} { lappend high_pins $name }
  }
}
result [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
result [expr {[llength $high_pins] == 0}] pin_layers "[llength $high_pins] signal pins above $top_layer"

# Lane input order: one label's amplitude bits and sign together, labels upward along the west edge
if {$design eq "ddm_lane"} {
  set heights {}
  for {set label 0} {$label < 8} {incr label} {
    foreach name [list "rx_amp\[[expr {2 * $label}]\]" "rx_amp\[[expr {2 * $label + 1}]\]" "rx_sign\[$label\]"] {
      lappend heights [[[lindex [[$block findBTerm $name] getBPins] 0] getBBox] yMin]
    }
  }
  result [expr {$heights eq [lsort -integer $heights]}] rx_order "rx pins in label order up the west edge"
}

# Macros: orientation with pins facing west, halos on the pin side only, inside the core
set macro_faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} { lappend macro_faults "$name [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend macro_faults "$name [$inst getPlacementStatus]" }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  if {[$master getName] eq "fakeregfile_128x64"} {
    set west 0
    foreach blockage [$block getBlockages] {
      set keepout [$blockage getBBox]
      set overlap_y [expr {[$keepout yMin] < [$box yMax] && [$keepout yMax] > [$box yMin]}]
      set overlap_x [expr {[$keepout xMin] < [$box xMax] && [$keepout xMax] > [$box xMin]}]
      if {$overlap_y && [$keepout xMax] == [$box xMin]} { set west 1 }
      if {($overlap_y && [$keepout xMin] == [$box xMax]) || ($overlap_x && ([$keepout yMin] == [$box yMax] || [$keepout yMax] == [$box yMin]))} {
        lappend macro_faults "$name has a keep-out off its pin side"
      }
    }
    if {!$west} { lappend macro_faults "$name has no keep-out on its pin side" }
  }
}
set placed_macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach first $placed_macros {
  foreach second $placed_macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[$first getName] overlaps [$second getName]"
    }
  }
  if {[[$first getMaster] getName] eq "ddm_lane" && [[$first getBBox] yMin] % [ord::microns_to_dbu 0.048] != 0} {
    lappend macro_faults "[$first getName] pins off the M4 tracks"
  }
}
if {$design ne "ddm_lane"} {
  result [expr {[llength $macro_faults] == 0}] macros "[llength $placed_macros] macros, [llength $macro_faults] faults [lrange $macro_faults 0 4]"
}

# Scan chains, traced from each scan_in port to its scan_out port
set on_chain {}
set longest 0
set chain_faults {}
set chain_count 0
set registers {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict lappend registers [sta::sta_to_db_inst $register] [get_name $clock]
  }
}
set heads {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend heads $index [$bterm getNet] }
}
foreach inst [$block getInsts] {
  if {[regexp {u_scan_io[./]g_chain\\?\[(\d+)\\?\]\.u_lockup/latch$} [$inst getName] -> index]} {
    lappend heads $index [[$inst findITerm Q] getNet]
  }
}
# The next SI pin or scan_out port behind a net, through the port and repair buffers
proc chain_step {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

foreach {index net} $heads {
  if {$net eq "NULL"} continue
  set tail [$block findBTerm "scan_out\[$index\]"]
  set length 0
  set clocks {}
  set ending ""
  while {1} {
    set next ""
    foreach item [chain_step $net] {
      if {[string match *dbBTerm* $item]} { set ending $item } else { set next $item }
    }
    if {$next eq ""} break
    if {[dict exists $on_chain $next]} {
      lappend chain_faults "[$next getName] twice"
      break
    }
    dict set on_chain $next $index
    if {[dict exists $registers $next]} { dict set clocks [dict get $registers $next] 1 }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} continue
  incr chain_count
  set longest [expr {max($longest, $length)}]
  if {$ending ne $tail} { lappend chain_faults "chain $index does not end on scan_out\[$index\]" }
  if {[dict size $clocks] != 1} { lappend chain_faults "chain $index mixes clocks [dict keys $clocks]" }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $on_chain $inst]} { lappend chain_faults "[$inst getName] on no chain" }
}
result [expr {$chain_count == $scan_chains}] scan_chains "$chain_count chains stitched, $scan_chains planned"
result [expr {$longest <= 500 && $max_chain_length <= 500}] scan_length "longest chain $longest flops, limit 500"
result [expr {[llength $chain_faults] == 0 && $scan_flops > 0}] scan_trace \
  "$scan_flops scan flops, [llength $chain_faults] faults [lrange $chain_faults 0 3]"

if {$failures} {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: all targets met"
