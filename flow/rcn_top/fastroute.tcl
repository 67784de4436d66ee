# The buses into the arbiters cross the middle of the strip horizontally, and the trial route of top run 10
# overflowed there on M2, M4 and M6 alone. The upper layers keep less reserve than the platform's 0.25,
# which they do not need at detailed routing; M2 and M3 keep it for the cells' pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
