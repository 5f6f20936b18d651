# Placement settings

# Keep global placement wirelength driven on this kit with the scan flops in place
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(FLOW_INPUTS)/flow/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_INPUTS)/flow/place.tcl

# Setup repair on the placed netlist, judged before the clock tree
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_INPUTS)/flow/place.tcl
export TNS_END_PERCENT = 100

# Clock tree and the repair after it (not run yet)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_INPUTS)/flow/post_cts.tcl
export CBN_SDC = $(FLOW_INPUTS)/constraints/cloudbank_noc.sdc
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.05
