set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cells' pin escapes and Metal3 the short hops, so both are derated most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Over a lane TopMetal2 carries only straight crossings, one net a track, and TopMetal1 takes their turns in
# the channels. A gcell holds only one to four tracks of either, so a derate of 0.15 removes a whole track:
# a gcell row with a single TopMetal2 track got no capacity at all.
if { $::env(MAX_ROUTING_LAYER) eq "TopMetal2" } {
  set_global_routing_layer_adjustment TopMetal1 0.0
  set_global_routing_layer_adjustment TopMetal2 0.0
}
