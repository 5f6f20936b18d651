# Macro places and supply wiring of a database

# Writes one sorted line for each macro and for each shape and via of the supply nets' special
# wiring, so that two databases compare with diff
foreach name {CBN_ODB CBN_DUMP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "frozen layout: $name is not set" }
}
if {![file readable $::env(CBN_ODB)]} { error "frozen layout: $::env(CBN_ODB) not found" }
read_db $::env(CBN_ODB)
set block [ord::get_db_block]
set lines {}

# List the macros
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend lines [list macro [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  incr macros
}

# List the supply nets' special wires and pins
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        lappend lines [list via [$net getName] $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend lines [list wire [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
      incr shapes
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend lines [list pin [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]]
      }
    }
  }
}

# Refuse a database with nothing to compare
if {$macros == 0 || $shapes == 0} {
  puts "frozen layout: FAIL $::env(CBN_ODB) has $macros macros and $shapes supply shapes"
  exit 1
}
set handle [open $::env(CBN_DUMP) w]
puts $handle [join [lsort $lines] "\n"]
close $handle
puts "frozen layout: $macros macros and $shapes supply shapes of $::env(CBN_ODB) written to $::env(CBN_DUMP)"
