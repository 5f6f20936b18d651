# After detailed placement

# Connect the supplies of the cells that repair added
global_connect

# Repair setup with ideal clocks, so that the tree starts from placed timing; hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
global_connect
