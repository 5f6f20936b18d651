# Floorplan settings

# Core size, macros, pins and grid come from the hooks below
export PRE_FLOORPLAN_TCL = $(FLOW_INPUTS)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_INPUTS)/flow/floorplan.tcl
export TAPCELL_TCL = $(FLOW_INPUTS)/flow/rows.tcl
export PDN_TCL = $(FLOW_INPUTS)/flow/pdn.tcl
export IO_CONSTRAINTS = $(FLOW_INPUTS)/flow/pins.tcl
export MAKE_TRACKS = $(FLOW_INPUTS)/flow/tracks.tcl
export FASTROUTE_TCL = $(FLOW_INPUTS)/flow/fastroute.tcl

# Outline, read by outline.tcl and the floorplan check. The core and die are release 1.1's, fixed figures
# since release 1.2 (design review R17): they were sized at CBN_UTILIZATION from release 1.1's frozen
# netlist, whose synthesized area (CBN_OUTLINE_AREA, run f05's synth_stat.txt) the floorplan check still
# judges against the 52% target, so that a netlist with less area neither shrinks the outline nor fails it.
export CBN_CORE = 4.8 7.56 4616.64 1160.46
export CBN_DIE = 0 0 4621.44 1168.02
export CBN_OUTLINE_AREA = 2753087.97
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
