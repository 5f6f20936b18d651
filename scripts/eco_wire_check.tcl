# ECO wire check

# Read the settings of the check
#
# CBN_CHECK_BEFORE and CBN_CHECK_AFTER name the input and output databases of an ECO round, and
# CBN_CHECK_NETS the file that scripts/eco_wire_probe.tcl writes. CBN_CHECK_STALE=1 checks the input's
# wires against the output's pins, which is what an ECO that kept its wires would leave, and must fail.
foreach name {CBN_CHECK_BEFORE CBN_CHECK_AFTER CBN_CHECK_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "check: $name is not set" }
  if {![file readable $::env($name)]} { error "check: $::env($name) not found" }
}
set stale [expr {[info exists ::env(CBN_CHECK_STALE)] && $::env(CBN_CHECK_STALE) eq "1"}]

# Load the output in the session and the input beside it
read_db $::env(CBN_CHECK_AFTER)
set after_block [ord::get_db_block]
set before_db [odb::read_db NULL $::env(CBN_CHECK_BEFORE)]
set before_block [[$before_db getChip] getBlock]
puts "check: after $::env(CBN_CHECK_AFTER), before $::env(CBN_CHECK_BEFORE), stale wires $stale"

# List a wire's rectangles by layer and its vias by their layers and centre
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $iterator $wire
  set shapes {}
  while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set x1 [odb::dbShape_xMin $shape]
      set y1 [odb::dbShape_yMin $shape]
      set x2 [odb::dbShape_xMax $shape]
      set y2 [odb::dbShape_yMax $shape]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
        lappend shapes [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
          [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      } else {
        lappend shapes [list rect [[odb::dbShape_getTechLayer $shape] getName] $x1 $y1 $x2 $y2]
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $iterator
  return [lsort -unique $shapes]
}

# List the pin shapes of a net's terminals, placed by each cell's origin and orientation
proc place_point {orient x y} {
  switch -- $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MY { return [list [expr {-$x}] $y] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
    MX { return [list $x [expr {-$y}]] }
    MXR90 { return [list $y $x] }
  }
  error "check: orientation $orient"
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lassign [place_point $orient [$box xMin] [$box yMin]] x1 y1
        lassign [place_point $orient [$box xMax] [$box yMax]] x2 y2
        lappend boxes [list [$layer getName] \
          [expr {min($x1, $x2) + $origin_x}] [expr {min($y1, $y2) + $origin_y}] \
          [expr {max($x1, $x2) + $origin_x}] [expr {max($y1, $y2) + $origin_y}]]
      }
    }
    lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $boxes]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$bterm getName] $boxes]
  }
  return $pins
}

# Test whether two nodes touch (rect, via or pin)
proc overlaps {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  return [expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}
proc contains {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2}]
}
proc touches {a b} {
  set kinds "[lindex $a 0]-[lindex $b 0]"
  switch -- $kinds {
    rect-rect {
      return [expr {[lindex $a 1] eq [lindex $b 1] && [overlaps [lrange $a 2 5] [lrange $b 2 5]]}]
    }
    rect-via - via-rect {
      if {[lindex $a 0] eq "via"} { lassign [list $b $a] a b }
      return [expr {[lindex $a 1] in [lrange $b 1 2] && [contains [lrange $a 2 5] {*}[lrange $b 3 4]]}]
    }
    via-via {
      if {[lrange $a 3 4] ne [lrange $b 3 4]} { return 0 }
      foreach layer [lrange $a 1 2] {
        if {$layer in [lrange $b 1 2]} { return 1 }
      }
      return 0
    }
    pin-rect - rect-pin - pin-via - via-pin {
      if {[lindex $a 0] ne "pin"} { lassign [list $b $a] a b }
      foreach box [lindex $a 2] {
        set layer [lindex $box 0]
        if {[lindex $b 0] eq "rect"} {
          if {$layer eq [lindex $b 1] && [overlaps [lrange $box 1 4] [lrange $b 2 5]]} { return 1 }
        } elseif {$layer in [lrange $b 1 2] && [contains [lrange $box 1 4] {*}[lrange $b 3 4]]} {
          return 1
        }
      }
      return 0
    }
  }
  return 0
}

# Join the touching nodes, and return the pins off the wire and the count of pieces that hold a pin
proc find_root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} { set index $parent($index) }
  return $index
}
proc connectivity {shapes pins} {
  set nodes $shapes
  foreach pin $pins { lappend nodes [list pin [lindex $pin 0] [lindex $pin 1]] }
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[lindex $nodes $i 0] eq "pin" && [lindex $nodes $j 0] eq "pin"} continue
      if {[touches [lindex $nodes $i] [lindex $nodes $j]]} {
        set root_i [find_root parent $i]
        set root_j [find_root parent $j]
        if {$root_i != $root_j} { set parent($root_i) $root_j }
      }
    }
  }
  set wired [dict create]
  for {set i 0} {$i < [llength $shapes]} {incr i} { dict set wired [find_root parent $i] 1 }
  set off {}
  set pieces [dict create]
  for {set i [llength $shapes]} {$i < $count} {incr i} {
    set root [find_root parent $i]
    if {[dict exists $wired $root]} {
      dict set pieces $root 1
    } else {
      lappend off [lindex $nodes $i 1]
    }
  }
  return [list $off [dict size $pieces]]
}

# List the probe's lost nets and every net that the output adds
set listed [dict create]
set channel [open $::env(CBN_CHECK_NETS)]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign $line name touched step
  dict set listed $name [list lost [expr {$touched ? "touched" : "untouched"}] $step]
}
close $channel
foreach net [$after_block getNets] {
  if {[$net isSpecial]} continue
  if {[$before_block findNet [$net getName]] eq "NULL"} { dict set listed [$net getName] [list new touched "added"] }
}
puts "check: [dict size $listed] nets listed"

# Check each listed net for a wire and an open
set failures 0
set summary [dict create]
dict for {name info} $listed {
  lassign $info kind touched step
  set net [$after_block findNet $name]
  if {$net eq "NULL"} {
    puts "check: $name ($kind, $touched) is not in the output"
    dict incr summary "$kind $touched: removed"
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set before_net [$before_block findNet $name]
  set before_shapes {}
  if {$before_net ne "NULL"} { set before_shapes [wire_shapes $before_net] }
  set after_shapes [wire_shapes $net]
  set shapes $after_shapes
  if {$stale} { set shapes $before_shapes }
  if {[llength $shapes] == 0} {
    puts "check: $name ($kind, $touched, $terms terminals) has no wire"
    dict incr summary "$kind $touched: no wire"
    if {$terms > 1} { incr failures }
    continue
  }
  if {$kind eq "new"} {
    set route routed
  } elseif {$after_shapes eq $before_shapes} {
    set route kept
  } else {
    set route rerouted
  }
  lassign [connectivity $shapes [net_pins $net]] off pieces
  set verdict [expr {[llength $off] == 0 && $pieces == 1 ? "connected" : "open"}]
  if {$verdict eq "open"} { incr failures }
  dict incr summary "$kind $touched: $route, $verdict"
  puts "check: $name ($kind, $touched, $step): $route, [llength $shapes] shapes, $terms terminals, $verdict\
    [expr {[llength $off] ? "off the wire: [join $off {, }]" : ""}][expr {$pieces > 1 ? " $pieces pieces" : ""}]"
}

# Count added cells, unwired nets and changed wires in the whole block
set added 0
foreach inst [$after_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[$before_block findInst [$inst getName]] eq "NULL"} { incr added }
}
set unwired 0
set changed {}
set compared 0
foreach net [$after_block getNets] {
  if {[$net isSpecial]} continue
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] eq "NULL"} {
    if {$terms > 1} { incr unwired }
    continue
  }
  set before_net [$before_block findNet [$net getName]]
  if {$before_net eq "NULL" || [$before_net getWire] eq "NULL"} continue
  if {[wire_shapes $net] ne [wire_shapes $before_net]} { lappend changed [$net getName] }
  if {[incr compared] % 20000 == 0} { puts "check: $compared wires compared, [llength $changed] changed" }
}

# Check the other nets whose wires the router changed
set unlisted {}
set unlisted_open 0
foreach name $changed {
  if {[dict exists $listed $name]} continue
  lappend unlisted $name
  set net [$after_block findNet $name]
  set shapes [wire_shapes $net]
  if {$stale} { set shapes [wire_shapes [$before_block findNet $name]] }
  lassign [connectivity $shapes [net_pins $net]] off pieces
  if {[llength $off] || $pieces != 1} {
    incr unlisted_open
    puts "check: $name (changed, not listed): open [join $off {, }]"
  }
}

puts "check: summary"
dict for {key count} $summary {
  puts "check:   $count $key"
}
puts "check: $added cells added (fill cells left out), $unwired nets of two or more terminals without a wire"
puts "check: $compared wires in both databases, [llength $changed] changed, [llength $unlisted] of them on nets\
  not listed, $unlisted_open of those open"
if {$failures || $unwired || $unlisted_open} {
  error "check: $failures listed nets open or without a wire, $unlisted_open other changed nets open, $unwired unwired nets"
}
puts "check: done"
