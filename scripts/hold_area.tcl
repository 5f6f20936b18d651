# Hold buffer area

# Hold buffers are the cells that repair_timing -hold names hold<N>, in the base's flow and in the
# ECO. Standard-cell area counts every cell but macros, fill, tap and decap cells.
foreach name {CBN_ODB CBN_HOLD_AREA_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "hold area: $name is not set" }
}
if {![file readable $::env(CBN_ODB)]} { error "hold area: $::env(CBN_ODB) not found" }
read_db $::env(CBN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the areas
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[string match *decap* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}

# Judge the share
if {$cell_area <= 0} {
  puts "hold area: FAIL no standard cell in $::env(CBN_ODB)"
  exit 1
}
if {$hold_cells == 0} {
  puts "hold area: FAIL no hold buffer in $::env(CBN_ODB); the name pattern matches nothing"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $::env(CBN_HOLD_AREA_PCT) ? "PASS" : "FAIL"}]
puts [format "hold area: %s %d hold buffers, %.1f um2 of %.1f um2 standard-cell area (%.2f%%, limit %s%%)" \
  $verdict $hold_cells $hold_area $cell_area $share $::env(CBN_HOLD_AREA_PCT)]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
