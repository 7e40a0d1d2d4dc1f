# ======================================================================
# scan_stitch.tcl : own chains by location, then the placement check
# ======================================================================

# Hooks are sourced inside a procedure of the flow, so this file runs
# itself again at global level.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

source [file join [file dirname [file normalize [info script]]] layout.tcl]
source $flow_dir/scan.tcl

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------
# They come before the chains, so that their scan flops join them.
source $flow_dir/../common/spares.tcl

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
scan_stitch_chains $::env(SCAN_FIRST_PORT) $::env(SCAN_CHAINS) $::env(SCAN_CLOCKS) \
    $::env(SCAN_FIRST_STAGES) $::env(SCAN_LOCKUP_CELL) $reports_dir/scan_chains_placed.txt
buffer_ports -inputs
global_connect

# ----------------------------------------------------------------------
# Check after global placement
# ----------------------------------------------------------------------
source $flow_dir/check.tcl
