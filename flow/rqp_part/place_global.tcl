# ======================================================================
# place_global.tcl : scan chains, spares, then the placement gate
# ======================================================================

source $::env(PART_SCRIPTS)/scan.tcl
scan_stitch_chains $::env(SCAN_CHAINS) $::env(SCAN_NOT_LAST)
global_connect

# Spares come after the chains, which they stay out of.
source $::env(PART_SCRIPTS)/../common/spares.tcl

source $::env(PART_SCRIPTS)/check_global.tcl
