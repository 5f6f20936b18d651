# Routing settings

# Diodes at the SRAM pins before global routing, timing summary after it
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_INPUTS)/flow/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_INPUTS)/flow/post_grt.tcl

# Antenna repair after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Plain fill cells only: the decap cells break Metal1 spacing on this kit
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
