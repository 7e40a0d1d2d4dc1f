# ======================================================================
# place_global.tcl : spares, scan chains, then the placement gate
# ======================================================================

# Spares come first, so that their scan flops join the chains.
source $::env(PART_SCRIPTS)/../common/spares.tcl

source $::env(PART_SCRIPTS)/scan.tcl
scan_stitch_chains $::env(SCAN_CHAINS) $::env(SCAN_NOT_LAST)
global_connect

source $::env(PART_SCRIPTS)/check_global.tcl
