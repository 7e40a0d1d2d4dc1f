# ======================================================================
# scan_stitch.tcl : own chains by location, then the placement check
# ======================================================================

# Hooks are sourced inside a procedure of the flow, so this file runs
# itself again at global level.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

source [file join [file dirname [file normalize [info script]]] layout.tcl]
source $flow_dir/scan.tcl

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
scan_stitch_chains $::env(SCAN_FIRST_PORT) $::env(SCAN_CHAINS) $::env(SCAN_CLOCKS) \
    $::env(SCAN_FIRST_STAGES) $::env(SCAN_LOCKUP_CELL) $reports_dir/scan_chains_placed.txt
buffer_ports -inputs
global_connect

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------
# They come after the chains, which they stay out of.
source $flow_dir/../common/spares.tcl

# ----------------------------------------------------------------------
# Check after global placement
# ----------------------------------------------------------------------
source $flow_dir/check.tcl
