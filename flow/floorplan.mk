# Floorplan settings

# Core size, macros, pins and grid come from the hooks below
export PRE_FLOORPLAN_TCL = $(FLOW_INPUTS)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_INPUTS)/flow/floorplan.tcl
export TAPCELL_TCL = $(FLOW_INPUTS)/flow/rows.tcl
export PDN_TCL = $(FLOW_INPUTS)/flow/pdn.tcl
export IO_CONSTRAINTS = $(FLOW_INPUTS)/flow/pins.tcl
export MAKE_TRACKS = $(FLOW_INPUTS)/flow/tracks.tcl
export FASTROUTE_TCL = $(FLOW_INPUTS)/flow/fastroute.tcl

# Outline targets, read by outline.tcl and the floorplan check
export CBN_UTILIZATION = 0.52
export CBN_ASPECT = 4
export CBN_MARGIN = 4.8
export CBN_MACRO_SPACING = 10
export CBN_MACRO_HALO = 10
export CBN_PIN_GAP_MIN = 60

export MACRO_PLACE_HALO = 10 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3 Metal5
