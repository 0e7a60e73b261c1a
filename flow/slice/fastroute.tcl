# Global routing layers

# Derate every signal layer by a fifth, and M4 by less
# The clock gates of release 1.3 hang more leaf trees in the hub, whose nets
# start on M4, and two M4 edges there overflowed by one track at a fifth
# (run emt_slice-route-7a), with M4 at 20% usage over the die.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_global_routing_layer_adjustment M4 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate M4 still less around the delay line
# The trunk's delay line, on its double-spaced rule, and the trees of the
# overflow bank's gates hung on it meet below the root buffer, where one M4
# edge still overflowed by a track at 0.15 (run emt_slice-route-7b).
set root [[ord::get_db_block] findInst clock_root_buffer]
if {$root ne "NULL"} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$root getLocation] root_x root_y
  set root_x [expr {double($root_x) / $dbu}]
  set root_y [expr {double($root_y) / $dbu}]
  set_global_routing_region_adjustment \
    [list [expr {$root_x - 15}] [expr {$root_y - 15}] [expr {$root_x + 15}] [expr {$root_y + 5}]] \
    -layer M4 -adjustment 0.05
}
