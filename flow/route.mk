# Routing settings

# Diodes at the SRAM pins before global routing, timing summary after it
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_INPUTS)/flow/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_INPUTS)/flow/post_grt.tcl

# Longest wire that pre_grt.tcl leaves without a repeater, in um. The two nets over the slew limit after
# run f04's extraction were 3.8 mm long (one sg13g2_buf_16 driving each); 1.5 mm of Metal3 to Metal5 from
# a sg13g2_buf_8 stays far under 1.2 ns at the slow corner in the fitted layer RC.
export CBN_MAX_WIRE_LENGTH = 1500

# Antenna repair after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Plain fill cells only: the decap cells break Metal1 spacing on this kit
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
