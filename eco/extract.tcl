# ECO extraction

set tag $::env(CBN_ECO_TAG)
set cbn_eco_db $::env(CBN_ECO_DB)
source [file join [file dirname [info script]] load.tcl]

# Write the flow's constraints beside a database that has none, for finishing
set sdc [file rootname $cbn_eco_db].sdc
if {![file exists $sdc]} {
  orfs_write_sdc $sdc
}

# Extract once with the kit's pattern rules at each corner's spread, as the base ECO stage does
source $::env(FLOW_INPUTS)/flow/extract.tcl
cbn_extract_corners $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules $::env(CBN_ECO_SPEF_DIR) $tag {slow 1.12 fast 0.88}
puts "extract: done $tag"
