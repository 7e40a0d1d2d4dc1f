# ======================================================================
# fastroute.tcl : routing layers and global-route capacity
# ======================================================================

# The reserved M6 bands are obstructions in the database, and M8 and M9
# carry only the mesh, so signals and clocks stay on M2 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.20
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.0
