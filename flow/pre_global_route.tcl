# ROUTING CAPACITY
# Crowding Metal2 slows detailed routing most on this kit, so the global
# router leaves more of Metal2 and Metal3 to pin access. The placer has
# already run, so these values do not inflate cells there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
