set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 holds most pin access, so the global router leaves it the largest reserve.
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(UPPER_ADJUSTMENT)
