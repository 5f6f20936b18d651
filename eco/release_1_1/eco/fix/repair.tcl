# Reset-count change, repair of its own nets

foreach name {CBN_ECO_IN CBN_ECO_SPEF CBN_ECO_OUT CBN_FIX_NETS CBN_ECO_HOLD_MARGIN CBN_ECO_SLEW_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "repair: $name is not set" }
}
set cbn_eco_db $::env(CBN_ECO_IN)
source [file join [file dirname [info script]] .. load.tcl]
source $::env(FLOW_INPUTS)/flow/eco_route.tcl
set block [ord::get_db_block]
set stem [file rootname $::env(CBN_ECO_OUT)]

# Hold everything but the change
#
# Only the nets that the change touched and the cells that it added may be edited, so the repair cannot
# resize, swap or remove a start cell.
set handle [open $::env(CBN_FIX_NETS)]
set fix_names [split [string trim [read $handle]] "\n"]
close $handle
set free_nets 0
foreach net [$block getNets] {
  if {[$net getName] in $fix_names} {
    incr free_nets
  } else {
    $net setDoNotTouch 1
  }
}
set free_cells 0
foreach inst [$block getInsts] {
  if {[string match cbn_fix_* [$inst getName]]} {
    incr free_cells
  } else {
    $inst setDoNotTouch 1
  }
}
if {$free_nets != [llength $fix_names]} { error "repair: [llength $fix_names] touched nets named, $free_nets found" }
puts "repair: $free_nets nets and $free_cells cells of the change free, the rest held"

# Remove the fill cells before any estimate (EST-0104), then record the start of the round
remove_fillers
cbn_eco_snapshot
global_route -start_incremental

# Estimate, then read the extraction over it, with transition judged at the margin
set margin_transition [cbn_eco_margin_transition]
estimate_parasitics -placement
cbn_eco_read_spef $::env(CBN_ECO_SPEF)
set_max_transition $margin_transition [current_design]

# Buffer, then setup and hold, on the change's nets only
set margin $::env(CBN_ECO_HOLD_MARGIN)
repair_design -slew_margin 0 -cap_margin 5 -verbose
repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_buffer_removal -verbose

# Legalize only what changed, count the edits and route the touched nets again
set locked [cbn_eco_legalize]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::cbn_before_insts $name]} {
    incr added
    continue
  }
  lassign [dict get $::cbn_before_insts $name] master x y
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
puts "repair: $added cells added, $resized resized, $moved moved"
set touched [cbn_eco_touched_nets]
cbn_eco_reroute repair $touched $locked $::env(REPORTS_DIR)/congestion_$stem.rpt $::env(REPORTS_DIR)/${stem}_drc.rpt \
  $::env(RESULTS_DIR)/${stem}_maze.log $::env(REPORTS_DIR)/${stem}_antennas.log

set_max_transition $core_max_transition [current_design]
orfs_write_db $::env(RESULTS_DIR)/$::env(CBN_ECO_OUT)
orfs_write_sdc $::env(RESULTS_DIR)/$stem.sdc
puts "repair: done"
