# Clock tree table

proc fail {message} {
  puts "clock tree: FAIL $message"
  exit 1
}

foreach name {CBN_ODB CBN_OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc $root/constraints/cloudbank_noc.sdc
if {[info exists ::env(CBN_SDC)]} { set sdc $::env(CBN_SDC) }
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set libs [list $cell_lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
set spef ""
if {[info exists ::env(CBN_SPEF)]} { set spef $::env(CBN_SPEF) }
set timed [expr {[info exists ::env(CBN_TIMING)] && $::env(CBN_TIMING) eq "1"}]
foreach file [concat $libs [list $::env(CBN_ODB) $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} { fail "$file is not readable" }
}
file mkdir $::env(CBN_OUT)
set clocks {clk_noc clk_host pclk}

# Read the typical views and the database
foreach lib $libs {
  puts "clock tree: reading [file tail $lib]"
  read_liberty $lib
}
puts "clock tree: reading $::env(CBN_ODB)"
read_db $::env(CBN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read extracted parasitics as the database names nets
source [file join [file dirname [info script]] extracted_spef.tcl]

# Load the extracted parasitics when given
if {$spef ne ""} { read_extracted_spef $spef $::env(CBN_OUT) "clock tree" }

# Read the func constraints with propagated clocks and scan held, as sign-off times the mode
set ::env(CBN_MODE) func
set ::env(CBN_SCAN_FREE) 0
set ::clock_tree_built 1
puts "clock tree: reading [file tail $sdc] in func"
read_sdc $sdc
if {$timed && $spef eq ""} {
  puts "clock tree: no SPEF, timing with placement parasitics and the platform's wire RC"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Note the footprint and clock-gating flag of each Liberty cell, which OpenSTA does not expose
set footprint [dict create]
set gating [dict create]
set handle [open $cell_lib]
set cell ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
  if {$cell eq ""} continue
  if {[regexp {^\s*cell_footprint\s*:\s*"?([^";]+)"?} $line -> value]} { dict set footprint $cell $value }
  if {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} { dict set gating $cell 1 }
}
close $handle
if {[dict size $footprint] == 0 || [dict size $gating] == 0} {
  fail "no footprint or no clock-gating cell read from [file tail $cell_lib]"
}

# Sort each master's input pins into register clocks, other clocks and the rest
proc master_pins {master} {
  global pin_roles
  set name [$master getName]
  if {[dict exists $pin_roles $name]} { return [dict get $pin_roles $name] }
  set roles [dict create]
  set cell [get_lib_cells -quiet */$name]
  if {[llength $cell]} {
    foreach port [get_lib_pins -quiet -of_objects $cell] {
      if {[get_property $port is_register_clock]} {
        dict set roles [get_name $port] register_clock
      } elseif {[get_property $port is_clock]} {
        dict set roles [get_name $port] clock
      }
    }
  }
  dict set pin_roles $name $roles
  return $roles
}
set pin_roles [dict create]

proc master_kind {master} {
  global footprint gating
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  set cell [get_lib_cells -quiet */$name]
  if {[llength $cell] == 0} { return unknown }
  if {[dict exists $gating $name]} { return "clock gate" }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    if {[dict exists $footprint $name] && [string match DLY* [dict get $footprint $name]]} { return "delay cell" }
    return "tree buffer"
  }
  return other
}

proc clean {name} {
  return [string map {\\ {}} $name]
}

proc unit_of {raw_name} {
  if {![regexp {^((?:[^\\/]|\\.)*)/} $raw_name -> head]} { return top }
  return [clean $head]
}

proc input_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend terms $iterm }
  }
  return $terms
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { return $iterm }
  }
  return ""
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc half_perimeter {net} {
  global dbu
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [expr {$found ? [list $x $y] : [box_center [[$iterm getInst] getBBox]]}]
  }
  foreach bterm [$net getBTerms] {
    lappend points [box_center [$bterm getBBox]]
  }
  if {[llength $points] < 2} { return 0.0 }
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

# Walk each clock from its port through buffers, inverters, delay cells and clock gates
set rows {}
set row_of [dict create]
set sink_pins [dict create]
set other_loads [dict create]
set seen [dict create]
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || $bterm eq ""} { fail "no port $clock in the database" }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} { fail "port $clock drives no net" }
  puts "clock tree: walking $clock"
  set frontier [list [list $port_net 0 ""]]
  dict set sink_pins $clock {}
  dict set other_loads $clock {}
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net level parent
      foreach iterm [input_terms $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set roles [master_pins $master]
        set role [expr {[dict exists $roles $pin] ? [dict get $roles $pin] : ""}]
        set kind [master_kind $master]
        set name [$inst getName]

        # Count a register or macro clock pin as a sink of every cell above it
        if {$role eq "register_clock" || ($kind eq "macro" && $role eq "clock")} {
          set type [expr {$kind eq "macro" ? "macro" : "register"}]
          dict lappend sink_pins $clock [list $iterm $parent $type [unit_of $name]]
          continue
        }
        if {!($kind in {"tree buffer" "delay cell"} || ($kind eq "clock gate" && $role eq "clock"))} {
          dict lappend other_loads $clock "[clean $name]/$pin ([$master getName])"
          continue
        }
        if {[dict exists $seen $name]} { fail "[clean $name] is reached twice, from [dict get $seen $name] and $clock" }
        dict set seen $name $clock
        set output [output_term $inst]
        set out_net [expr {$output eq "" ? "NULL" : [$output getNet]}]
        set fanout 0
        if {$out_net ne "NULL"} {
          set fanout [expr {[llength [input_terms $out_net]] + [llength [$out_net getBTerms]]}]
        }
        if {$fanout == 0} { set kind "dummy load" }
        dict set row_of $name [llength $rows]
        lappend rows [dict create clock $clock name [clean $name] cell [$master getName] kind $kind \
          level $level parent $parent net $out_net fanout $fanout sinks 0 units [dict create]]
        if {$fanout > 0} { lappend next [list $out_net [expr {$level + 1}] $name] }
      }
    }
    set frontier $next
  }
}

# Add each sink to the cells above it
foreach clock $clocks {
  foreach sink [dict get $sink_pins $clock] {
    lassign $sink iterm parent type unit
    while {$parent ne ""} {
      set index [dict get $row_of $parent]
      set row [lindex $rows $index]
      dict incr row sinks
      set units [dict get $row units]
      dict incr units $unit
      dict set row units $units
      lset rows $index $row
      set parent [dict get $row parent]
    }
  }
}

# Measure each output net's routed length, or its pins' half perimeter where it has no wire
set routed [dict create]
set wired {}
foreach row $rows {
  set net [dict get $row net]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} { fail "no timing net for [$net getName]" }
  lappend wired $sta_net
}
if {[llength $wired]} {
  puts "clock tree: reading routed length of [llength $wired] nets"
  suppress_message GRT 240
  set length_file [file join $::env(CBN_OUT) clock_wire_length.csv]
  report_wire_length -net $wired -detailed_route -file $length_file
  set handle [open $length_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [split [string trim $line] " "]
    if {[lindex $fields 0] ne "drt:" || [llength $fields] < 4 || ![string is double -strict [lindex $fields end-1]]} {
      fail "cannot read line of $length_file: $line"
    }
    dict set routed [join [lrange $fields 1 end-2] " "] [lindex $fields end-1]
  }
  close $handle
  file delete $length_file
}

# Write one row per clock-network cell
set table [file join $::env(CBN_OUT) clock_tree.tsv]
file delete $table
set handle [open $table.part w]
puts $handle [join {clock instance cell kind level driver sinks fanout wire_um wire_from cap_ff wire_cap_ff units} \t]
set scene [sta::cmd_scene]
foreach row $rows {
  set net [dict get $row net]
  set wire_um 0.0
  set wire_from none
  set cap "-"
  set wire_cap "-"
  if {$net ne "NULL"} {
    set net_name [$net getName]
    if {[dict exists $routed $net_name] && [dict get $routed $net_name] > 0} {
      set wire_um [dict get $routed $net_name]
      set wire_from routed
    } else {
      set wire_um [format %.2f [half_perimeter $net]]
      set wire_from hpwl
    }
    if {$spef ne ""} {
      set sta_net [sta::find_net $net_name]
      if {$sta_net eq "NULL" || $sta_net eq ""} { fail "no timing net for $net_name" }
      set cap [format %.3f [expr {[$sta_net capacitance $scene max] * 1e15}]]
      set wire_cap [format %.3f [expr {[$sta_net wire_capacitance $scene max] * 1e15}]]
    }
  }
  set units {}
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $row units]] {
    lappend units "$unit=$count"
  }
  if {[llength $units] == 0} { set units "-" }
  set driver [expr {[dict get $row parent] eq "" ? [dict get $row clock] : [clean [dict get $row parent]]}]
  puts $handle [join [list [dict get $row clock] [dict get $row name] [dict get $row cell] [dict get $row kind] \
    [dict get $row level] $driver [dict get $row sinks] [dict get $row fanout] $wire_um $wire_from $cap $wire_cap \
    [join $units ";"]] \t]
}
close $handle
puts "clock tree: [llength $rows] clock-network cells"

# Summarize each clock by level, with insertion delay when timed
set lines {}
foreach clock $clocks {
  set by_level [dict create]
  set kinds [dict create]
  set depth 0
  foreach row $rows {
    if {[dict get $row clock] ne $clock} continue
    set level [dict get $row level]
    set depth [expr {max($depth, $level + 1)}]
    dict update by_level $level cells { dict incr cells [dict get $row cell] }
    dict incr kinds [dict get $row kind]
  }
  set registers 0
  set macros 0
  foreach sink [dict get $sink_pins $clock] {
    if {[lindex $sink 2] eq "macro"} { incr macros } else { incr registers }
  }
  lappend lines "$clock: $depth levels, $registers register clock pins, $macros macro clock pins"
  foreach kind {"tree buffer" "delay cell" "clock gate" "dummy load"} {
    set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    lappend lines "  $kind: $count"
  }
  foreach level [lsort -integer [dict keys $by_level]] {
    set mix {}
    set count 0
    foreach {cell number} [lsort -stride 2 [dict get $by_level $level]] {
      lappend mix "$cell $number"
      incr count $number
    }
    lappend lines "  level $level: $count cells ([join $mix {, }])"
  }
  set others [dict get $other_loads $clock]
  if {[llength $others]} {
    lappend lines "  other loads: [llength $others] ([join [lrange $others 0 4] {, }])"
  }
  if {$registers == 0} { fail "$clock reaches no register clock pin" }
  if {$timed} {
    set values {}
    foreach sink [dict get $sink_pins $clock] {
      lassign $sink iterm parent type
      if {$type ne "register"} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} { fail "no timing pin for [clean [[$iterm getInst] getName]]" }
      set value [get_property $pin arrival_max_rise]
      if {![string is double -strict $value]} { fail "no arrival at [get_full_name $pin]" }
      lappend values $value
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    lappend lines [format "  insertion delay at register clock pins: min %.3f mean %.3f max %.3f ns" \
      [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
  }
}
set summary_file [file join $::env(CBN_OUT) clock_tree_summary.txt]
set handle [open $summary_file w]
puts $handle "clock tree of $::env(CBN_ODB)[expr {$spef eq {} ? {} : ", parasitics $spef"}]"
foreach line $lines {
  puts $handle $line
  puts "clock tree: $line"
}
close $handle

# Publish the table last, so that a failed run leaves none for make to take as done
file rename -force $table.part $table
puts "clock tree: wrote $table and $summary_file"
