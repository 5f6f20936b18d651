# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate Metal2 and Metal3 most, where pin access and the SRAM pins crowd them. Placement estimates
# congestion with these values; pre_grt.tcl gives Metal3 and Metal5 more room for global routing itself.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
