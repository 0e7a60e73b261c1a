# Global routing layers

# Derate the layers for pin access, the upright ones less
# The left edge's pin column on M4 turns every wire onto M3 or M5 in the
# first gcells. Derated by a fifth, as the horizontal layers are, those edges
# ran a few tracks over capacity with real tracks still free.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
