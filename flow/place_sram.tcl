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
#
# Registers gathered at the middle of their port crowded Metal3 and Metal5 there in run f03, so each
# now takes the place of its own data pins.
set targets [dict create]
set cells [dict create]
set groups 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach port {A B} {
    set count 0
    set registers [dict create]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![string match "${port}_DOUT*" $pin_name]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set pin [get_pins -quiet "[$inst getName]/$pin_name"]
      if {[llength $pin] == 0} continue

      # Step out of the halo from the nearer edge
      if {$y - [$box yMin] <= [$box yMax] - $y} {
        set y [expr {[$box yMin] - $gap}]
      } else {
        set y [expr {[$box yMax] + $gap}]
      }
      foreach cell [cbn_read_registers $pin] {
        set name [get_full_name $cell]
        dict lappend targets $name [list $x $y]
        dict set cells $name $cell
        dict set registers $name 1
      }
      incr count
    }
    if {$count == 0} continue
    incr groups
    puts [format "place_sram: %s port %s, %d data pins, %d read registers" [$inst getName] $port \
      $count [dict size $registers]]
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
