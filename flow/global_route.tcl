# ==============================================================================
# global_route.tcl : routing capacity per layer
# ==============================================================================

# Metal2 carries the cells' pin escapes and the SRAM pins, so it is kept the
# emptiest; detailed routing then takes under half the time of a flat setting.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
