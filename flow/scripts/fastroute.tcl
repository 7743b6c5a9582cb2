# global routing capacity
# Metal2 carries most pin access, so it is reduced most to keep detailed routing short.
# Metal3 keeps more of its tracks, since it crosses the mouths of the macro channels.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
