# Run top-19's detailed route left 13,173 violations after its second
# iteration, mostly end-of-line keep-outs on M2 and spacing on M3 in the
# spine, where global route saw no overflow at a reserve of 25%. The lane
# met the same at that reserve, so the top takes the lane's reserves of 40%
# on M2 and 30% on M3.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
