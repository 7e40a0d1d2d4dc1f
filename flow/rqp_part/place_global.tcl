# ======================================================================
# place_global.tcl : scan chains by location, then the placement gate
# ======================================================================

source $::env(PART_SCRIPTS)/scan.tcl
scan_stitch_chains $::env(SCAN_CHAINS) $::env(SCAN_NOT_LAST)
global_connect

source $::env(PART_SCRIPTS)/check_global.tcl
