# Global routing capacity at size

# Metal2 carries the cells' pin access, so it is held back most; this also halves detailed routing time.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
