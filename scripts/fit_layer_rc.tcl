# Per-net wire figures of a routed database for scripts/fit_layer_rc.py: the extracted wire
# capacitance and resistance of each signal and clock net, and its routed length on each layer
# (vias counted on the cut layers). Environment: CBN_ODB, CBN_SPEF, CBN_LIBS, CBN_CSV.

proc fail {message} {
  puts "fit_layer_rc: FAIL $message"
  exit 1
}

foreach name {CBN_ODB CBN_SPEF CBN_LIBS CBN_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach lib $::env(CBN_LIBS) {
  if {![file readable $lib]} { fail "Liberty file $lib not found" }
  read_liberty $lib
}
read_db $::env(CBN_ODB)
read_spef $::env(CBN_SPEF)

set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  lappend layers [list [$layer getName] [expr {[$layer getRoutingLevel] != 0}]]
}

set stream [open $::env(CBN_CSV) w]
puts $stream "net,type,cap_f,res_ohm,[join [lmap l $layers {lindex $l 0}] ,]"
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ni {SIGNAL CLOCK}} continue
  set wire [$db_net getWire]
  if {$wire eq "NULL"} continue
  set cap [$net wire_capacitance [sta::cmd_scene] max]
  set res [rsz::sum_parasitic_network_resist $net]
  set lengths [drt::route_layer_lengths $wire]
  set row [list [get_full_name $net] [string tolower $type] [format %.6e $cap] [format %.6e $res]]
  set index 0
  foreach layer $layers {
    set length [lindex $lengths $index]
    if {$length eq ""} { set length 0 }
    if {[lindex $layer 1]} {
      lappend row [format %.3f [ord::dbu_to_microns $length]]
    } else {
      lappend row $length
    }
    incr index
  }
  puts $stream [join $row ,]
  incr count
}
close $stream
if {$count == 0} { fail "no routed signal or clock net" }
puts "fit_layer_rc: wrote $count nets to $::env(CBN_CSV)"
