# ECO on the routed block in shift: hold repair with the shift constraints, from CBN_ECO_IN with the
# parasitics that eco_extract.tcl wrote under the tag CBN_ECO_SPEF, into CBN_ECO_OUT (database only)
#
# Every other stage times func, with scan_en left free so that the scan paths get their hold repair. The
# paths that func takes out of the hold check and shift times are repaired by no other stage: the reset pins
# (asynchronous in func, clocked inputs of the test cycle in shift) and the crossings between the clocks
# (asynchronous in func, in phase in shift). In run q03 one of them missed sign-off: host_rst_n into a clk_noc
# synchronizer's reset, -0.4 ps of removal at the fast corner in shift. In func these paths are bounded by
# one clk_noc period (8 ns) and have several ns of slack, so a hold buffer on them costs func nothing that
# matters; sign-off times both modes on the result.
#
# The constraints are read in shift only (CBN_MODE=shift, CBN_SCAN_FREE=0): the database's stage SDC holds
# the flow's mode and is not read. The SDC that finishing reads stays the one of the func stage.

foreach name {CBN_ECO_IN CBN_ECO_SPEF CBN_ECO_OUT CBN_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_shift: $name is not set" }
}
if {$::env(CBN_MODE) ne "shift"} { error "eco_shift: CBN_MODE is $::env(CBN_MODE), not shift" }
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CBN_ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(CBN_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Fill cells out before the estimate (EST-0104, as in eco.tcl), extracted values over the estimate, and the
# constraints again, so that the port delays count from the register nearest the extracted mean arrival
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  set spef $::env(RESULTS_DIR)/eco/$::env(CBN_ECO_SPEF)_$corner.spef
  if {![file readable $spef]} { error "eco_shift: $spef not found; eco_extract.tcl makes it" }
  read_spef -corner $corner $spef
}
read_sdc $::env(CBN_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] extract.tcl]
cbn_report_worst "eco_shift: before" 5
set before [sta::endpoint_violation_count min]
puts "eco_shift: before: $before hold endpoints fail in shift"

# Hold endpoints under the flow's margin, before and after
proc cbn_shift_hold_close {} {
  set count 0
  foreach corner {slow fast} {
    incr count [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)]]
  }
  return $count
}
set close [cbn_shift_hold_close]
puts "eco_shift: before: $close hold endpoint paths under $::env(HOLD_SLACK_MARGIN) ns at the two corners"

if {$close == 0} {
  puts "eco_shift: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/$::env(CBN_ECO_IN) $::env(RESULTS_DIR)/$::env(CBN_ECO_OUT)
} else {
  source [file join [file dirname [info script]] eco_route.tcl]
  cbn_eco_snapshot
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set locked [cbn_eco_legalize]
  cbn_eco_reroute eco_shift [cbn_eco_touched_nets] $locked $::env(REPORTS_DIR)/congestion_eco_shift.rpt \
    $::env(REPORTS_DIR)/5_eco_shift_drc.rpt $::env(RESULTS_DIR)/eco_shift_maze.log \
    $::env(REPORTS_DIR)/eco_shift_antennas.log
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco/$::env(CBN_ECO_SPEF)_$corner.spef
  }
  cbn_report_worst "eco_shift: after" 5
  puts "eco_shift: after: [sta::endpoint_violation_count min] hold endpoints fail in shift, [cbn_shift_hold_close] paths under $::env(HOLD_SLACK_MARGIN) ns (new nets estimated)"
  orfs_write_db $::env(RESULTS_DIR)/$::env(CBN_ECO_OUT)
}
puts "eco_shift: done"
