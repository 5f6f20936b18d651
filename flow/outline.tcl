# Core outline: release 1.1's fixed core and die, with the synthesized netlist's utilization in them

# Sum cell and macro area as synthesized
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$macro_count != 9} {
  utl::error FLW 901 "outline: expected 9 SRAM macros in the netlist, found $macro_count"
}

# The core and die are fixed figures (flow/floorplan.mk, design review R17), no longer derived from the
# netlist: the floorplan check judges the 52% starting utilization on release 1.1's frozen netlist
set ::env(DIE_AREA) $::env(CBN_DIE)
set ::env(CORE_AREA) $::env(CBN_CORE)
lassign $::env(CBN_CORE) core_x0 core_y0 core_x1 core_y1
lassign $::env(CBN_DIE) die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# Report the figures
puts "outline: synthesized cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2 ($macro_count macros)"
puts "outline: core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"
puts "outline: this netlist's utilization at the floorplan [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"
