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

# Buffer trees on held inputs
#
# buffer_ports leaves out inputs under case analysis, so scan_mode reached the bypass gates of the three
# reset synchronizers over 1.3 mm without a buffer (2.97 ns of slew in run f03). Give every input port
# whose net is not a single buffer a buffer beside each unit that it reaches, at most eight loads to a
# buffer, and one buffer at the port that drives them.
set ::cbn_port_buffers 0
proc cbn_buffer_port {port} {
  set bterm [$::cbn_block findBTerm [get_full_name $port]]
  if {[$bterm getNet] eq "NULL"} return
  set net [get_nets [[$bterm getNet] getName]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} return
  set cells [get_cells -quiet -of_objects $loads]
  if {[llength $loads] == 1 && [get_property [get_lib_cells -of_objects $cells] is_buffer]} return
  set groups [dict create]
  foreach pin $loads {
    set unit [lindex [split [get_full_name [get_cells -of_objects $pin]] /] 0]
    dict lappend groups $unit $pin
  }
  set dbu [$::cbn_block getDbUnitsPerMicron]
  set box [$bterm getBBox]
  set port_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set port_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]

  # Drive up to eight loads of one unit from one buffer at the port
  if {[llength $loads] <= 8 && [dict size $groups] == 1} {
    set index $::cbn_port_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $port_x $port_y] \
      -buffer_name cbn_port_root_$index -net_name cbn_port_root_net_$index
    incr ::cbn_port_buffers
    puts "pre_grt: [get_full_name $port] buffered, [llength $loads] loads"
    return
  }

  set branches {}
  dict for {unit pins} $groups {
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set chunk [lrange $pins $first [expr {$first + 7}]]
      set sum_x 0
      set sum_y 0
      foreach pin $chunk {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {double($sum_x) / [llength $chunk] / $dbu}]
      set y [expr {double($sum_y) / [llength $chunk] / $dbu}]
      set index $::cbn_port_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $chunk -location [list $x $y] \
        -buffer_name cbn_port_branch_$index -net_name cbn_port_branch_net_$index
      set branch_net [get_nets -of_objects [lindex $chunk 0]]
      set branch [get_cells -of_objects [get_pins -of_objects $branch_net -filter "direction == output"]]
      lappend branches [get_pins -of_objects $branch -filter "direction == input"]
      incr ::cbn_port_buffers
    }
  }

  set index $::cbn_port_buffers
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $branches -location [list $port_x $port_y] \
    -buffer_name cbn_port_root_$index -net_name cbn_port_root_net_$index
  incr ::cbn_port_buffers
  puts "pre_grt: [get_full_name $port] buffered, [llength $loads] loads in [llength $branches] branches"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports -quiet * -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} continue
  cbn_buffer_port $port
}
puts "pre_grt: $::cbn_port_buffers buffers on held inputs"

# Repeaters on long nets, with the held inputs free
#
# Run f04 ended with two nets over the slew limit after extraction, both 3.8 mm long: the scan_mode port
# buffer's net to the branch buffer at u_apb_reset (2.24 ns) and the output buffer of scan_out[7], placed
# beside its register at the far end of the block (1.84 ns). The placement estimate put both under the
# limit, and repair_design leaves any net that case analysis holds constant. So the case analysis of the
# flow's constraints is lifted here, and repair_design splits every net longer than CBN_MAX_WIRE_LENGTH um
# before global routing, then the case analysis is set again.
set held {}
set sdc_copy [file join $::env(OBJECTS_DIR) pre_grt_case.sdc]
write_sdc -no_timestamp $sdc_copy
set stream [open $sdc_copy]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> value port]} {
    lappend held [string trim $port] $value
  }
}
close $stream
if {[llength $held] == 0} {
  error "pre_grt: the constraints hold no port by case analysis; expected scan_mode"
}
foreach {port value} $held {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
set before [llength [$::cbn_block getInsts]]
repair_design -max_wire_length $::env(CBN_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN) -verbose
puts "pre_grt: repair_design with [join [dict keys $held] {, }] free and wires under\
  $::env(CBN_MAX_WIRE_LENGTH) um: [expr {[llength [$::cbn_block getInsts]] - $before}] cells added"
foreach {port value} $held {
  set_case_analysis $value [get_ports $port]
}

# Connect and legalize the diodes and buffers
global_connect
detailed_placement
check_placement -verbose

# Give Metal3 and Metal5 more room than fastroute.tcl does. With 0.5 and 0.15 the first global
# route of run f01 ended with 125 overflowing edges on those two layers, next to the read registers
# that place_sram.tcl gathers at the send buffer of interface 2 and at the schedule table. The override
# is set here and not in fastroute.tcl so that placement keeps the congestion estimate it was judged on.
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal5 0.05
