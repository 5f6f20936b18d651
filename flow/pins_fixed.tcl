# Release 1.1's pin shapes

# Chip integration placed the block with release 1.1's LEF abstract, so every signal pin goes back to its
# shape there (CBN_PIN_SHAPES, from scripts/pin_shapes.py), whatever the pin placer chose for this netlist.
# The placer's constraints in flow/pins.tcl still hold release 1.1's shapes, which it placed under them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set handle [open $::env(CBN_PIN_SHAPES)]
set placed 0
set moved 0
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 6} { utl::error FLW 930 "pins: line not understood in $::env(CBN_PIN_SHAPES): $line" }
  lassign $line name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 931 "pins: $name of the pin shapes is not a port of the block" }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { utl::error FLW 932 "pins: no layer $layer_name for $name" }
  set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]

  # Replace the placer's shape when it differs
  set same 0
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 1} {
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] == 1} {
      set old [lindex $boxes 0]
      set same [expr {[[$old getTechLayer] getName] eq $layer_name && \
        [list [$old xMin] [$old yMin] [$old xMax] [$old yMax]] eq $box}]
    }
  }
  if {!$same} {
    foreach bpin $bpins { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
    incr moved
  }
  incr placed
}
close $handle

# Check that no signal port is left out
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
}
if {$ports != $placed} { utl::error FLW 933 "pins: $placed pin shapes for $ports signal ports" }
puts "pins: $placed pins at release 1.1's shapes, $moved moved from the placer's"
