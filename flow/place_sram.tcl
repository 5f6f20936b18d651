# Read registers beside their SRAMs

# The macro's clock to output takes 7 ns of the 8 ns cycle, so the register that captures its read
# data must sit at the data pins. The placer pulls it towards the logic that reads it instead, and
# the wire back to the macro then costs over a nanosecond. Move each read register next to the
# data pins that feed it (the mean of their places, for a register fed by two macros), just outside
# the macro's halo. Detailed placement legalizes them afterwards.
source [file join [file dirname [info script]] sram_procs.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {int(($::env(CBN_MACRO_HALO) + 3.0) * $dbu)}]

# Collect, for every read register, the places of the data pins that reach it
set targets [dict create]
set cells [dict create]
set groups 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach port {A B} {
    set outputs [get_pins -quiet "[$inst getName]/${port}_DOUT*"]
    if {[llength $outputs] == 0} continue

    # Find the middle of the port's data pins, and step out of the halo from the nearer edge
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![string match "${port}_DOUT*" [[$iterm getMTerm] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count == 0} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {$y - [$box yMin] <= [$box yMax] - $y} {
      set y [expr {[$box yMin] - $gap}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }

    set registers [cbn_read_registers $outputs]
    foreach cell $registers {
      set name [get_full_name $cell]
      dict lappend targets $name [list $x $y]
      dict set cells $name $cell
    }
    incr groups
    puts [format "place_sram: %s port %s, %d read registers to (%.1f, %.1f)" [$inst getName] $port \
      [llength $registers] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
if {$groups == 0} {
  error "place_sram: no SRAM data pins found"
}

# Move each register to the mean of its targets
set moved 0
dict for {name places} $targets {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  set inst [sta::sta_to_db_inst [dict get $cells $name]]
  $inst setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
  incr moved
}
puts "place_sram: $moved read registers moved beside their SRAMs"
