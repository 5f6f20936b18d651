# Antenna diodes at the SRAMs

# The SRAM abstracts carry no antenna areas, so the router's antenna repair does not see a long
# wire into a macro input, or from a macro output to a gate. Put a diode beside every macro input
# and beside every gate that a macro output drives. Nets from tie cells are short and need none.
set ::cbn_block [ord::get_db_block]
set ::cbn_diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::cbn_diodes 0
set halo [expr {$::env(CBN_MACRO_HALO) + 2.0}]
set dbu [$::cbn_block getDbUnitsPerMicron]

proc cbn_add_diode {net x y} {
  set name "cbn_sram_diode_$::cbn_diodes"
  set diode [odb::dbInst_create $::cbn_block $::cbn_diode $name]
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::cbn_diodes
}

proc cbn_tied {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach inst [$::cbn_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [cbn_tied $net]} continue

    # Place an input's diode just outside the macro, beyond its halo, off the nearest edge
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set gap [expr {int($halo * $dbu)}]
      set below [expr {$y - [$box yMin]}]
      set above [expr {[$box yMax] - $y}]
      if {$below <= $above} {
        set y [expr {[$box yMin] - $gap}]
      } else {
        set y [expr {[$box yMax] + $gap}]
      }
      cbn_add_diode $net $x $y
      continue
    }

    # Put an output's diodes at the gates that it drives
    foreach sink [$net getITerms] {
      if {[$sink getInst] eq $inst || [[$sink getMTerm] getIoType] ne "INPUT"} continue
      lassign [[$sink getInst] getLocation] x y
      cbn_add_diode $net $x $y
    }
  }
}
puts "pre_grt: $::cbn_diodes antenna diodes at the SRAMs"
if {$::cbn_diodes == 0} {
  error "pre_grt: no SRAM pin found for antenna diodes"
}

# Connect and legalize the diodes
global_connect
detailed_placement
check_placement -verbose

# Give Metal3 and Metal5 more room than fastroute.tcl does. With 0.5 and 0.15 the first global
# route of run f01 ended with 125 overflowing edges on those two layers, next to the read registers
# that place_sram.tcl gathers at the send buffer of interface 2 and at the schedule table. The override
# is set here and not in fastroute.tcl so that placement keeps the congestion estimate it was judged on.
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal5 0.05
