# Pin regions by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the pin gaps from their placement blockages, west to east
set north_gaps {}
set south_gaps {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set gap [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  if {[$box yMax] == [$core yMax]} { lappend north_gaps $gap }
  if {[$box yMin] == [$core yMin]} { lappend south_gaps $gap }
}
set north_gaps [lsort -real -index 0 $north_gaps]
set south_gaps [lsort -real -index 0 $south_gaps]
if {[llength $north_gaps] != 4 || [llength $south_gaps] != 2} {
  utl::error FLW 920 "pins: found [llength $north_gaps] north and [llength $south_gaps] south pin gaps, expected 4 and 2"
}

# Keep pins 5 um off the macros at each end of a gap
proc span {gap {from 0} {to 0}} {
  lassign $gap lx ux
  return [format "%.2f-%.2f" [expr {$lx + 5 + $from}] [expr {$ux - 5 - $to}]]
}

# Place host ports north, each in the gap east of its TX buffer
foreach index {0 1 2 3} {
  set gap [lindex $north_gaps $index]
  if {$index == 1} {
    set_io_pin_constraint -pin_names [get_ports host${index}_*] -region top:[span $gap 0 20]
    set_io_pin_constraint -pin_names [get_ports {clk_host host_rst_n}] \
      -region top:[format "%.2f-%.2f" [expr {[lindex $gap 1] - 20}] [expr {[lindex $gap 1] - 5}]]
  } else {
    set_io_pin_constraint -pin_names [get_ports host${index}_*] -region top:[span $gap]
  }
}

# Place the gateway with clk_noc and the bridge south
set_io_pin_constraint -pin_names [get_ports {gw_* clk_noc noc_rst_n}] -region bottom:[span [lindex $south_gaps 0]]
set_io_pin_constraint -pin_names [get_ports br_*] -region bottom:[span [lindex $south_gaps 1]]

# Place APB low and the time reference high on the west edge, within the channel
set channel_ly [expr {[$core yMin] / double($dbu) + 230}]
set channel_uy [expr {[$core yMax] / double($dbu) - 230}]
set channel_mid [expr {($channel_ly + $channel_uy) / 2}]
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn}] \
  -region left:[format "%.2f-%.2f" $channel_ly $channel_mid]
set_io_pin_constraint -pin_names [get_ports tref_*] \
  -region left:[format "%.2f-%.2f" $channel_mid $channel_uy]

# Place scan east, within the channel
set_io_pin_constraint -pin_names [get_ports scan_*] \
  -region right:[format "%.2f-%.2f" $channel_ly $channel_uy]
