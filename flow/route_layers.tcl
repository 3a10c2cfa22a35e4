# ROUTING LAYERS
# Clock nets above the register leaves keep to CLOCK_ROUTING_LAYERS, so
# the trunk runs north on M5 and jogs on M6.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
