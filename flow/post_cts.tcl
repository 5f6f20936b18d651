# Constraints and repair after the clock tree

# Read the constraints again with the tree in place, so that the port budgets follow its latency
set ::clock_tree_built 1
read_sdc $::env(CBN_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
