# Global routing capacity

# Reserve more of Metal2 and Metal3, which carry the cells' pin access, and little above
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
