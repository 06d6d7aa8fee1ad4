# ----------------------------------------------------------------------------
# fastroute_top.tcl: global routing layers of the top
# ----------------------------------------------------------------------------

# Metal2 keeps room for pin access and the stream pins. Metal3 and Metal5 carry
# the band's east-west buses under the descriptor banks, so they lose less.
set_global_routing_layer_adjustment Metal2    0.50
set_global_routing_layer_adjustment Metal3    0.30
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
