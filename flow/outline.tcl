# Core outline from the synthesized netlist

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

# Size the core at the target utilization and aspect, rounded up to whole rows and sites
set site NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $::env(CBN_UTILIZATION)}]
set core_height [expr {ceil(sqrt($core_area / $::env(CBN_ASPECT)) / $row_height) * $row_height}]
set core_width [expr {ceil($::env(CBN_ASPECT) * $core_height / $site_width) * $site_width}]

# Keep the die a margin around the core, on the site grid
set margin_x [expr {ceil($::env(CBN_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CBN_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Report the figures
puts "outline: synthesized cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2 ($macro_count macros)"
puts "outline: core area target [format %.0f $core_area] um2 at utilization $::env(CBN_UTILIZATION)"
puts "outline: core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"
puts "outline: utilization at the floorplan [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"
