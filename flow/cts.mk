# Clock tree settings

# Keep every tree net within the Liberty fanout limit of 8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Repair after the tree in our own hook, once the port budgets follow the tree's latency
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_INPUTS)/flow/post_cts.tcl
export CBN_SDC = $(FLOW_INPUTS)/constraints/cloudbank_noc.sdc
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.05
