# APB slave beside its pins

# The APB slave's registers hold the pclk port paths, and global placement pulled them up to 1.5 mm east
# towards the schedule registers that take its requests, which stretched the pclk tree by 0.8 ns. Move
# the slave and its reset synchronizer into CBN_APB_BOX (um: x0 y0 x1 y1) at the APB pins, keeping their
# relative places. Detailed placement legalizes them afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CBN_APB_BOX) box_x0 box_y0 box_x1 box_y1

# collect the slave's cells and their span
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_apb_regs/* $name] || [string match u_apb_reset/* $name]} {
    lappend members $inst
  }
}
if {[llength $members] < 100} { error "apb_place: only [llength $members] cells of the APB slave found" }
set xs {}
set ys {}
foreach inst $members {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set x_min [tcl::mathfunc::min {*}$xs]
set y_min [tcl::mathfunc::min {*}$ys]
set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]

# scale their places into the box
foreach inst $members {
  lassign [$inst getLocation] x y
  set new_x [expr {$box_x0 + ($x - $x_min) * double($box_x1 - $box_x0) / $x_span}]
  set new_y [expr {$box_y0 + ($y - $y_min) * double($box_y1 - $box_y0) / $y_span}]
  $inst setLocation [expr {round($new_x * $dbu)}] [expr {round($new_y * $dbu)}]
}
puts [format "apb_place: %d cells moved from a span of %.0f x %.0f um into %s um" [llength $members] \
  [expr {$x_span / double($dbu)}] [expr {$y_span / double($dbu)}] $::env(CBN_APB_BOX)]
