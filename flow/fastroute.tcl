# Metal1 carries the cell pins, so it keeps 80% of its tracks free. Crowding Metal2 and Metal3 slows the
# detailed router, so they keep 65% and 50%, and Metal4 and Metal5 only 15%.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
