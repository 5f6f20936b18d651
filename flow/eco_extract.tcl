# Extraction for the ECO

source $::env(SCRIPTS_DIR)/load.tcl
set tag $::env(CBN_ECO_TAG)
load_design $::env(CBN_ECO_DB) 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(CBN_SDC)
set_propagated_clock [all_clocks]

# Extract once with the kit's pattern rules at each corner's spread
source [file join [file dirname [info script]] extract.tcl]
set files [cbn_extract_corners $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules $::env(RESULTS_DIR)/eco $tag \
  {slow 1.12 fast 0.88}]
dict for {corner path} $files {
  read_spef -corner $corner $path
}

# Report the worst endpoints of each corner and the miss counts
cbn_report_worst "eco_extract: $tag" 3
set counts [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts [format "eco_extract: %s: %d setup and %d hold endpoints fail, %d slew and %d capacitance misses" $tag {*}$counts]
# The verdict that decides whether the ECO takes another round
puts "eco_extract: $tag: [expr {[tcl::mathop::+ {*}$counts] > 0 ? "misses" : "clean"}]"
puts "eco_extract: done $tag"
