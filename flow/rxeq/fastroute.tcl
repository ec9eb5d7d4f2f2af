# Top routing layers

# Route the clock's trunk and the upper levels of its trees on M6 and M7, which the tiles leave free. On M4
# and up, the trunk came out 90 ps slower than the tree builder's estimate.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M6-$::env(MAX_ROUTING_LAYER)

# Keep 15% of M2 to M5 for pin access, as in the west region and the bands' rows. M6 and M7 run over
# the tiles, where no pin or cell needs room, so their whole capacity is given to the router.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0
