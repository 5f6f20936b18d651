# Clock tree settings

# Keep every tree net within the Liberty fanout limit of 8; cells and spacing come from clock_tree.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export PRE_CTS_TCL = $(FLOW_INPUTS)/flow/clock_tree.tcl

# Bounds of the tree buffer sizing at the slow corner (flow/clock_sizing.tcl): a leaf's transition at
# the register clock pins, for 150 ps at the typical corner, and the growth of its delay, which the
# unsized tree's lead over release 1.1's latency (about 0.12 ns) absorbs. Any other stage may not get
# slower, since a slower ramp slows every stage below it over more than 20 levels.
export CBN_LEAF_SLEW = 0.18
export CBN_LEAF_DELAY = 0.08
export CBN_STAGE_SLEW = 0
export CBN_STAGE_DELAY = 0

# Clock nets above this transition at the slow corner get a buffer halfway along (flow/clock_sizing.tcl),
# which leaves room below the 0.72 ns limit for routing
export CBN_SPLIT_SLEW = 0.55

# Release 1.1's mean insertion at each clock's port registers (slow corner, scripts/clock_report.tcl on
# its final base database, run r03), which post_cts.tcl restores at the roots and the clock report keeps
export CBN_PORT_INSERTION = clk_noc 4.455 clk_host 3.280 pclk 1.001

# Repair after the tree in our own hook, once the port budgets follow the tree's latency
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_INPUTS)/flow/post_cts.tcl
export CBN_SDC = $(FLOW_INPUTS)/constraints/cloudbank_noc.sdc
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.05
