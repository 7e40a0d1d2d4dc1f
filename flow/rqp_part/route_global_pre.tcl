# ======================================================================
# route_global_pre.tcl : decaps, modes and layer capacity for routing
# ======================================================================

source $::env(PART_SCRIPTS)/../common/spare_clocks.tcl
source $::env(PART_SCRIPTS)/../common/decaps.tcl

set ::clock_tree_built 1
source $::env(PART_SCRIPTS)/modes.tcl
source $::env(PART_SCRIPTS)/fastroute.tcl
