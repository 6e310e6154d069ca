# Run lane-8's detailed route left most of its violations on M2 and M3 over
# the apply unit, where global route saw no overflow at a reserve of 25%. M2
# holds the cells' pins and its end-of-line rules cost more tracks there, so
# its reserve is raised to 40% and M3's to 30%.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
