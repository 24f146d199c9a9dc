# -----------------------------------------------------------------------------
# fastroute.tcl  Global routing layers and their capacity adjustments
# -----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 holds the cells' pin access and Metal3 its escapes, so they keep a
# larger reserve than the upper layers. Reserves of 65 % and 50 % took more than
# the junction could spare: on one placement global routing left 11,316 tracks
# of overflow with them and 508 with these.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
