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

# Read the parasitics of each corner from files named by a pattern with %c for the corner
proc cbn_eco_read_spef {pattern} {
  foreach corner {slow fast} {
    set spef [string map [list %c $corner] $pattern]
    if {![file readable $spef]} { error "eco: $spef not found" }
    read_spef -corner $corner $spef
  }
}
