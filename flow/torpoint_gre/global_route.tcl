# ============================================================================
# global_route.tcl   Routing layers and capacity of the top
# ============================================================================
# M2 keeps the platform's quarter for pin access and the cells' own wires,
# and M3 and M4 a little less. M5 to M7 carry the chains over the SRAMs and
# the partitions' reserved M6, with few pins, so little of them is held
# back.

set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
