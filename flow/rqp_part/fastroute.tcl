# ======================================================================
# fastroute.tcl : routing layers and global route capacity
# ======================================================================

# The reserved M6 bands are obstructions in the database, so neither
# router enters them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(ROUTE_ADJUSTMENT_M6)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
