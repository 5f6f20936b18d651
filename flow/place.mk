# Placement settings

# Drive global placement by routability, not timing, with the scan flops in place
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_INPUTS)/flow/scan_stitch.tcl

# Put every signal pin back at release 1.1's shape before global placement, so the LEF abstract stays
export PRE_GLOBAL_PLACE_TCL = $(FLOW_INPUTS)/flow/pins_fixed.tcl
export CBN_PIN_SHAPES = $(FLOW_INPUTS)/flow/pins_release_1_1.txt
# Move the SRAM read registers beside their SRAMs and the APB slave to its pins on the west edge, above the
# first RX buffer, after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_INPUTS)/flow/post_global_place.tcl
export CBN_APB_BOX = 15 245 335 385
export PRE_RESIZE_TCL = $(FLOW_INPUTS)/flow/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_INPUTS)/flow/place.tcl
