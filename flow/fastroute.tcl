# ==============================================================================
# fastroute.tcl : signal layers and placement-time routing capacity
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A uniform adjustment while placing; the per-layer values for routing are
# set just before global routing, so the placer does not inflate cells.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
