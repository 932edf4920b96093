# LAYER ADJUSTMENTS
# Metal1 carries the rails and pins, and Metal2 the pin escapes, so they keep
# most of their tracks free. Lighter adjustments above halve detailed routing.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
