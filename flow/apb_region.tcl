# APB slave beside its pins

# The APB slave's registers hold the pclk port paths, and global placement pulled them towards the
# schedule registers 1.5 mm east, which stretched the pclk tree by 0.8 ns. A fence at the APB pins on the
# west edge keeps them there. CBN_APB_REGION is the fence in um: x0 y0 x1 y1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CBN_APB_REGION) x0 y0 x1 y1
set region [odb::dbRegion_create $block apb_slave]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region apb_slave]

# add the slave and its reset synchronizer
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_apb_regs/* $name] || [string match u_apb_reset/* $name]} {
    $group addInst $inst
    incr members
  }
}
if {$members < 100} { utl::error FLW 940 "apb region: only $members cells of the APB slave found" }
puts "apb region: $members cells fenced at $x0 $y0 $x1 $y1 um"
