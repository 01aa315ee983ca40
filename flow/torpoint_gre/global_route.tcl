# ============================================================================
# global_route.tcl   Routing layers and capacity of the top
# ============================================================================
# The lower layers keep the platform's quarter for pin access and the cells'
# own wires. M5 to M7 carry the buses over the SRAMs and the partitions'
# open M6 bands, with few pins, so less of them is held back.

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
