# Macro rows, pin gaps and scan flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set spacing $::env(CBN_MACRO_SPACING)

# Find exactly one macro of a master by its hierarchical name
proc find_macro {master_name name_pattern label} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp -nocase -- $name_pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    set names [lmap inst $found { $inst getName }]
    utl::error FLW 910 "floorplan: $label matched [llength $found] instances of $master_name (pattern $name_pattern): $names"
  }
  return [lindex $found 0]
}

# Snap a coordinate to the manufacturing grid
proc to_grid {value} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {round($value * $dbu / $grid) * $grid / double($dbu)}]
}

# Place one macro at a lower-left corner, fixed, with its halo
proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr {round($::env(CBN_MACRO_HALO) * $dbu)}]
  place_macro -macro_name [$inst getName] -location [list [to_grid $x] [to_grid $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "floorplan: %-34s %-2s at (%8.2f, %7.2f) to (%8.2f, %7.2f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Block placement over a pin gap, from the core edge to the row's inner edge
proc block_gap {label x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  puts [format "floorplan: pin gap %-9s %7.2f um wide, x %8.2f to %8.2f" $label [expr {$x2 - $x1}] $x1 $x2]
  if {$x2 - $x1 < $::env(CBN_PIN_GAP_MIN)} {
    utl::error FLW 911 "floorplan: pin gap $label is [format %.2f [expr {$x2 - $x1}]] um wide, under $::env(CBN_PIN_GAP_MIN) um"
  }
}

# Find the nine SRAMs
set buffer_master RM_IHPSG13_2P_512x32_c2_bm_bist
set table_master RM_IHPSG13_1P_512x64_c2_bm_bist
# An interface is u_if<n> or the generate index [<n>] (escaped in flat names)
foreach index {0 1 2 3} {
  set interface [format {(u_if%1$d|\[%1$d\\?\])[^/]*/(.*/)?} $index]
  set tx($index) [find_macro $buffer_master "${interface}\[^/\]*tx" "TX buffer $index"]
  set rx($index) [find_macro $buffer_master "${interface}\[^/\]*rx" "RX buffer $index"]
}
set table [find_macro $table_master {(^|/)u_sched/} "schedule SRAM"]
set buffer_width [expr {[[$tx(0) getMaster] getWidth] / double($dbu)}]
set buffer_height [expr {[[$tx(0) getMaster] getHeight] / double($dbu)}]
set table_width [expr {[[$table getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[$table getMaster] getHeight] / double($dbu)}]

# Place the north row: each TX buffer at the west side of its quarter, pins facing south
set quarter [expr {$core_width / 4.0}]
set north_y [expr {$core_uy - $buffer_height}]
foreach index {0 1 2 3} {
  set x($index) [to_grid [expr {$core_lx + $index * $quarter}]]
  place_sram $tx($index) $x($index) $north_y R0
}
foreach index {0 1 2 3} {
  set gap_lx [expr {$x($index) + $buffer_width}]
  set gap_ux [expr {$index < 3 ? $x([expr {$index + 1}]) : $core_ux}]
  block_gap host$index $gap_lx $north_y $gap_ux $core_uy
}

# Place the south row: RX0, gateway gap, RX1, table, RX2, bridge gap, RX3, pins facing north
set gap [expr {($core_width - 4 * $buffer_width - $table_width - 2 * $spacing) / 2.0}]
set rx0_x $core_lx
set rx1_x [to_grid [expr {$rx0_x + $buffer_width + $gap}]]
set table_x [to_grid [expr {$rx1_x + $buffer_width + $spacing}]]
set rx2_x [to_grid [expr {$table_x + $table_width + $spacing}]]
set rx3_x [to_grid [expr {$core_ux - $buffer_width}]]
place_sram $rx(0) $rx0_x $core_ly MX
place_sram $rx(1) $rx1_x $core_ly MX
place_sram $table $table_x $core_ly MX
place_sram $rx(2) $rx2_x $core_ly MX
place_sram $rx(3) $rx3_x $core_ly MX
block_gap gateway [expr {$rx0_x + $buffer_width}] $core_ly $rx1_x [expr {$core_ly + $buffer_height}]
block_gap bridge [expr {$rx2_x + $buffer_width}] $core_ly $rx3_x [expr {$core_ly + $buffer_height}]
puts [format "floorplan: channel between the rows %.2f um high" [expr {$north_y - $core_ly - $buffer_height}]]

# Swap in scan flops before the power grid, where scan_replace still runs on this kit.
# Their scan inputs and enables stay open until the chains are stitched.
scan_replace
