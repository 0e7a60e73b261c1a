# Global routing layers

# Derate the layers for pin access, the upright ones less
# The left edge's pin column on M4 turns every wire onto M3 or M5 in the
# first gcells, in the 10 um column beside slot 0's memory and its own pins.
# Derated by a fifth, and then by a tenth, the gcells at the column's upper
# end still ran one track over capacity with real tracks free.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M5 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
