# Shell tester global routing layers

# Keep a quarter of M2 and M3 for the detailed router's pin access, and less of the upper layers, which carry long
# straight buses with few vias (the crossbar and spine along the spine, the results over the tiles)
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.15

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
