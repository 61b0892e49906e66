# Synchronizer first stages in shift, for the shift SDC's false paths into them, in sta.
# Each first stage must be off the chains (a flop without a scan input), and its output must reach, through
# logic alone, only the D inputs of scan flops whose scan enable comes from scan_en through buffers alone. In shift scan_en is
# high, so those flops take their scan input and nothing a first stage captures reaches another register.
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist [setting NETLIST build/ddm_top/6_final.v]
set design [setting DESIGN ddm_top]
set macro_libs [setting MACRO_LIBS "$platform/lib/NLDM/fakeregfile_128x64.lib build/ddm_lane/ddm_lane_ss.lib"]
set pattern [setting FIRST_STAGES *meta_reg*]

proc cannot_run {message} {
  puts "FAIL first_stages $message"
  exit 1
}
foreach file [list $netlist {*}$macro_libs] {
  if {![file readable $file]} { cannot_run "cannot read $file" }
}

# Liberty at SS and the netlist
foreach group {AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120 SEQ:220123} {
  lassign [split $group :] name date
  foreach vt {L R SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_SS_nldm_${date}.lib*]
  }
}
foreach lib $macro_libs { read_liberty $lib }
if {[catch {read_verilog $netlist; link_design $design} error]} { cannot_run $error }
set scan_en [get_ports -quiet scan_en]
if {$scan_en eq ""} { cannot_run "$design has no scan_en port" }

# The scan enable of a scan flop, traced back through buffers
proc enabled_by_scan_en {inst} {
  set pin [get_pins -quiet [get_full_name $inst]/SE]
  if {$pin eq ""} { return 0 }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {[llength $starts] != 1 || [get_full_name [lindex $starts 0]] ne "scan_en"} { return 0 }
  # The list holds the flop itself and the top cell of the port as well
  foreach cell [get_fanin -to $pin -only_cells -flat] {
    set ref [get_property $cell ref_name]
    if {$cell eq $inst || $ref eq $::design} continue
    if {![string match BUF* $ref]} { return 0 }
  }
  return 1
}

set stages [get_cells $pattern]
if {![llength $stages]} { cannot_run "no first stage matches $pattern" }
set failures 0
foreach stage $stages {
  set name [get_full_name $stage]
  if {[get_pins -quiet $name/SI] ne ""} {
    puts "FAIL first_stages $name is a scan flop, on a chain"
    incr failures
    continue
  }
  # Registers and ports that the stage reaches through logic, such as its inverter and reset gate
  set loads {}
  foreach output [get_pins -of_objects $stage -filter "direction == output"] {
    foreach end [get_fanout -from $output -endpoints_only -flat] {
      if {[get_ports -quiet [get_full_name $end]] ne ""} {
        puts "FAIL first_stages $name reaches the port [get_full_name $end]"
        incr failures
        continue
      }
      lappend loads $end
    }
  }
  if {![llength $loads]} {
    puts "FAIL first_stages $name drives nothing"
    incr failures
  }
  foreach load $loads {
    set inst [$load instance]
    set cell [get_property $inst ref_name]
    if {![string match SDFH* $cell] || [get_property $load lib_pin_name] ne "D"} {
      puts "FAIL first_stages $name drives [get_full_name $load] ($cell), not a scan flop's D input"
      incr failures
    } elseif {![enabled_by_scan_en $inst]} {
      puts "FAIL first_stages $name drives [get_full_name $inst], whose scan enable is not scan_en"
      incr failures
    }
  }
}
if {$failures} {
  puts "first_stages: $failures of [llength $stages] first stages fail"
  exit 1
}
puts "PASS first_stages [llength $stages] first stages, each off the chains and read only by scan flops that scan_en selects in shift"
