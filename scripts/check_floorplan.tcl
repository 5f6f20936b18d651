# Floorplan and scan targets on the placed design

set ::failures {}
proc fail {message} {
  puts "check_floorplan: FAIL $message"
  lappend ::failures $message
}

read_db $::env(CBN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
puts "check_floorplan: read $::env(CBN_ODB)"

# Targets of the specification
set target_utilization 52.0
set target_aspect 4.0
set min_gap 60.0
set min_spacing 10.0
set min_halo 10.0

# Check the flow settings
foreach {name value} [list CBN_UTILIZATION 0.52 CBN_ASPECT 4 MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER TopMetal1] {
  if {![info exists ::env($name)] || $::env($name) != $value} {
    fail "setting $name is [expr {[info exists ::env($name)] ? $::env($name) : {unset}}], expected $value"
  }
}

# Check the outline against its fixed figures (flow/floorplan.mk, design review R17)
proc cbn_box_um {box} {
  return [format "%.2f %.2f %.2f %.2f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach {name box} [list CBN_CORE $core CBN_DIE $die] {
  if {![info exists ::env($name)] || [llength $::env($name)] != 4} {
    fail "setting $name is not four figures"
    continue
  }
  set expected [format "%.2f %.2f %.2f %.2f" {*}$::env($name)]
  if {[cbn_box_um $box] ne $expected} {
    fail "[string tolower [string range $name 4 end]] is [cbn_box_um $box] um, fixed at $expected"
  } else {
    puts "check_floorplan: [string tolower [string range $name 4 end]] $expected um, as fixed"
  }
}

# Check utilization at the floorplan: the synthesized area that sized the outline (release 1.1's frozen
# netlist, CBN_OUTLINE_AREA) over the core, then this netlist's, which is reported and not judged
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {![info exists ::env(CBN_OUTLINE_AREA)] || ![string is double -strict $::env(CBN_OUTLINE_AREA)]} {
  fail "setting CBN_OUTLINE_AREA is not a figure"
} else {
  set utilization [expr {100.0 * $::env(CBN_OUTLINE_AREA) / ($core_width * $core_height)}]
  puts [format "check_floorplan: core %.2f x %.2f um, outline netlist's area %.0f um2, utilization %.1f%%" \
    $core_width $core_height $::env(CBN_OUTLINE_AREA) $utilization]
  if {abs($utilization - $target_utilization) > 1.0} {
    fail [format "utilization at the floorplan %.1f%%, target %.0f%%" $utilization $target_utilization]
  }
}
set report [open $::env(REPORTS_DIR)/synth_stat.txt]
set synth_area ""
foreach line [split [read $report] "\n"] {
  regexp {Chip area for top module '\\cloudbank_noc': ([0-9.]+)} $line -> synth_area
}
close $report
if {$synth_area eq ""} {
  fail "no chip area in synth_stat.txt"
} else {
  puts [format "check_floorplan: this netlist's synthesized area %.0f um2, %.1f%% of the core (not judged)" \
    $synth_area [expr {100.0 * $synth_area / ($core_width * $core_height)}]]
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > 0.02 * $target_aspect} {
  fail [format "core aspect %.3f, target %.1f" $aspect $target_aspect]
}

# Sort the macros into the north and south rows
set north {}
set south {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax]} {
    lappend north [list [$box xMin] $inst]
  } elseif {[$box yMin] == [$core yMin]} {
    lappend south [list [$box xMin] $inst]
  } else {
    fail "macro [$inst getName] is flush with neither long core edge"
  }
}
set north [lmap entry [lsort -integer -index 0 $north] { lindex $entry 1 }]
set south [lmap entry [lsort -integer -index 0 $south] { lindex $entry 1 }]
puts "check_floorplan: [llength $north] macros in the north row, [llength $south] in the south row"
if {[llength $north] != 4 || [llength $south] != 5} {
  fail "rows hold [llength $north] and [llength $south] macros, expected 4 and 5"
}

# Check row order by name: TX0..TX3 north, RX0 RX1 table RX2 RX3 south
set interface {(u_if%1$d|\[%1$d\\?\])[^/]*/(.*/)?[^/]*%2$s}
set expected_north [lmap index {0 1 2 3} { format $interface $index tx }]
set expected_south [list [format $interface 0 rx] [format $interface 1 rx] {(^|/)u_sched/} \
  [format $interface 2 rx] [format $interface 3 rx]]
foreach row {north south} {
  foreach inst [set $row] pattern [set expected_$row] {
    if {$inst eq "" || $pattern eq ""} continue
    if {![regexp -nocase -- $pattern [$inst getName]]} {
      fail "$row row holds [$inst getName] where $pattern belongs"
    }
  }
}

# Check that signal pins face the channel and that neighbours keep their spacing
foreach row {north south} {
  set previous ""
  foreach inst [set $row] {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set pin_box [$pin getBBox]
      set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr count
    }
    set pin_y [expr {$sum / max($count, 1)}]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set facing [expr {$pin_y < $centre ? "south" : "north"}]
    set wanted [expr {$row eq "north" ? "south" : "north"}]
    puts "check_floorplan: [$inst getName] [$inst getOrient], pins face $facing"
    if {$facing ne $wanted} {
      fail "[$inst getName] pins face $facing, away from the channel"
    }
    if {$previous ne ""} {
      set spacing [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$spacing < $min_spacing} {
        fail [format "%s and %s are %.2f um apart" [$previous getName] [$inst getName] $spacing]
      }
    }
    set previous $inst
  }
}

# Check keep-outs: a halo on every macro, no row inside it, hard blockages over the pin gaps
foreach inst [concat $north $south] {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "macro [$inst getName] has no halo"
    continue
  }
  if {[um [$halo xMin]] < $min_halo || [um [$halo yMin]] < $min_halo || [um [$halo xMax]] < $min_halo || [um [$halo yMax]] < $min_halo} {
    fail "macro [$inst getName] halo under $min_halo um"
  }
  set box [$inst getBBox]
  set keep [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {[$rb xMin] < [lindex $keep 2] && [lindex $keep 0] < [$rb xMax] && [$rb yMin] < [lindex $keep 3] && [lindex $keep 1] < [$rb yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}
set north_gaps {}
set south_gaps {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box yMax] == [$core yMax]} { lappend north_gaps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
  if {[$box yMin] == [$core yMin]} { lappend south_gaps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
}
set north_gaps [lsort -integer -index 0 $north_gaps]
set south_gaps [lsort -integer -index 0 $south_gaps]
if {[llength $north_gaps] != 4 || [llength $south_gaps] != 2} {
  fail "found [llength $north_gaps] north and [llength $south_gaps] south pin gaps under blockages, expected 4 and 2"
}
foreach gap [concat $north_gaps $south_gaps] label {host0 host1 host2 host3 gateway bridge} {
  if {$gap eq ""} continue
  set width [um [expr {[lindex $gap 1] - [lindex $gap 0]}]]
  puts [format "check_floorplan: pin gap %-8s %7.2f um" $label $width]
  if {$width < $min_gap} {
    fail [format "pin gap %s is %.2f um, under %.0f um" $label $width $min_gap]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [lindex $gap 1] && [lindex $gap 0] < [$box xMax] && [$box yMin] < [lindex $gap 3] && [lindex $gap 2] < [$box yMax]} {
      fail "cell [$inst getName] sits in pin gap $label"
      break
    }
  }
}

# Find each pin's edge, x or y position and layer
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] == [$die yMax]} { return [list north $x $layer] }
      if {[$box yMin] == [$die yMin]} { return [list south $x $layer] }
      if {[$box xMin] == [$die xMin]} { return [list west $y $layer] }
      if {[$box xMax] == [$die xMax]} { return [list east $y $layer] }
      return [list inside $x $layer]
    }
  }
  return [list unplaced 0 none]
}

# Check pin sides, gaps and layers by interface
set groups {
  host0 {north 0 {^host0_}}  host1 {north 1 {^host1_}}  host_clock {north 1 {^(clk_host|host_rst_n)$}}
  host2 {north 2 {^host2_}}  host3 {north 3 {^host3_}}
  gateway {south 0 {^(gw_|clk_noc$|noc_rst_n$)}}  bridge {south 1 {^br_}}
  apb {west - {^(apb_|pclk$|presetn$)}}  tref {west - {^tref_}}  scan {east - {^scan_}}
}
set layers {north {Metal2 Metal4} south {Metal2 Metal4} west {Metal3 Metal5} east {Metal3 Metal5}}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set group ""
  dict for {label rule} $groups {
    if {[regexp [lindex $rule 2] $name]} { set group $label; break }
  }
  if {$group eq ""} {
    fail "pin $name belongs to no interface"
    continue
  }
  lassign [dict get $groups $group] side gap_index
  lassign [pin_place $name] edge position layer
  dict lappend extent $group $position
  incr placed
  if {$edge ne $side} {
    fail "pin $name is on the $edge edge, expected $side"
    continue
  }
  if {$layer ni [dict get $layers $side]} {
    fail "pin $name is on $layer, expected one of [dict get $layers $side]"
  }
  if {$gap_index ne "-"} {
    set gap [lindex [set ${side}_gaps] $gap_index]
    if {$position < [lindex $gap 0] || $position > [lindex $gap 1]} {
      fail "pin $name at x [format %.2f [um $position]] lies outside its pin gap"
    }
  }
}
puts "check_floorplan: $placed signal pins checked"

# Check the order along the north edge, west to east
set previous ""
foreach group {host0 host1 host_clock host2 host3} {
  if {![dict exists $extent $group]} continue
  set low [tcl::mathfunc::min {*}[dict get $extent $group]]
  set high [tcl::mathfunc::max {*}[dict get $extent $group]]
  if {$previous ne "" && $low <= $previous} {
    fail "north pins of $group start west of the group before them"
  }
  set previous $high
}

# Count scan flops against all flops
set flops 0
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?df} $master]} continue
  incr flops
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[llength $plain] < 5} {
    lappend plain [$inst getName]
  }
}
puts "check_floorplan: $scan scan flops of $flops flops"
if {$flops == 0 || $scan != $flops} {
  fail "[expr {$flops - $scan}] flops are not scan flops (for example $plain)"
}

# Check layers: routing from Metal2 to TopMetal1, nothing on TopMetal2, supply pins on TopMetal1
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set tech [ord::get_db_tech]
puts "check_floorplan: routing layers [[$tech findRoutingLayer $min_layer] getName] to [[$tech findRoutingLayer $max_layer] getName]"
if {[[$tech findRoutingLayer $max_layer] getName] ne "TopMetal1" || [[$tech findRoutingLayer $min_layer] getName] ne "Metal2"} {
  fail "routing layers are not Metal2 to TopMetal1"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} continue
      if {[$layer getName] eq "TopMetal2"} {
        fail "supply net [$net getName] has a wire on TopMetal2"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        fail "net [$net getName] is routed on TopMetal2"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND} && $layer ne "TopMetal1"} {
        fail "supply pin [$bterm getName] has a shape on $layer"
      }
      if {$layer eq "TopMetal2"} {
        fail "pin [$bterm getName] is on TopMetal2"
      }
    }
  }
}

# Report and stop
if {[llength $::failures]} {
  utl::error FLW 940 "check_floorplan: [llength $::failures] failures"
}
puts "check_floorplan: PASS"
