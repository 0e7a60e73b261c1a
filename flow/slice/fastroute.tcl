# Global routing layers

# Derate every signal layer by a fifth, and M4 by less
# The clock gates of release 1.3 hang more leaf trees in the hub, whose nets
# start on M4, and two M4 edges there overflowed by one track at a fifth
# (run emt_slice-route-7a), with M4 at 20% usage over the die.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_global_routing_layer_adjustment M4 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
