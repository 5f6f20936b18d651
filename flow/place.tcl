# After detailed placement

# Connect the supplies of the cells that repair added
global_connect

# Restore the fitted layer RC
# Source LAYER_PARASITICS_FILE again before the repair, because the stock detailed placement step sources
# the platform's setRC.tcl after it loads the design, which replaces the fitted figures at both corners.
source $::env(LAYER_PARASITICS_FILE)

# Repair setup with ideal clocks, so that the tree starts from placed timing; hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
global_connect
