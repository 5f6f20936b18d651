# ECO session setup

# Load the database named by cbn_eco_db with both corners and the revision's constraints. The stage
# SDC that the database carries holds the flow's mode, and the measurement times each mode on its own,
# so it is not read.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {![file readable $::cbn_eco_db]} { error "eco: database $::cbn_eco_db not found" }
read_db $::cbn_eco_db
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(CBN_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics of each corner from files named by a pattern with %c for the corner, then the
# constraints again
#
# The port delays count from the register clock pin that at_mean_arrival finds nearest the mean arrival
# when the SDC is read. Read before the extraction, it chose another pin than sign-off, and the repair of
# run e03 saw the input hold paths 35 ps better than sign-off did (host0_haddr[11], +0.055 against
# +0.020 ns).
proc cbn_eco_read_spef {pattern} {
  foreach corner {slow fast} {
    set spef [string map [list %c $corner] $pattern]
    if {![file readable $spef]} { error "eco: $spef not found" }
    read_spef -corner $corner $spef
  }
  uplevel #0 [list read_sdc $::env(CBN_SDC)]
  set_propagated_clock [all_clocks]
}

# Transition that the repair aims under and the measurement judges: the revision's limit less
# CBN_ECO_SLEW_MARGIN percent, on every net and port
proc cbn_eco_margin_transition {} {
  if {![info exists ::env(CBN_ECO_SLEW_MARGIN)] || $::env(CBN_ECO_SLEW_MARGIN) eq ""} {
    error "eco: CBN_ECO_SLEW_MARGIN is not set"
  }
  return [expr {$::core_max_transition * (1.0 - $::env(CBN_ECO_SLEW_MARGIN) / 100.0)}]
}
