# ======================================================================
# route_global_pre.tcl : both modes and layer capacity for global route
# ======================================================================

set ::clock_tree_built 1
source $::env(PART_SCRIPTS)/modes.tcl
source $::env(PART_SCRIPTS)/fastroute.tcl
