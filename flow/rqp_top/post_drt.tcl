# ======================================================================
# post_drt.tcl : repair on extracted wires and routing checks
# ======================================================================

# Hooks are sourced inside a procedure of the flow, so this file runs
# itself again at global level.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

source [file join [file dirname [file normalize [info script]]] layout.tcl]
source $flow_dir/modes.tcl
source $::env(STAGE_HOOKS)
set_repair_cells

routed_repair

detailed_route -check_only -output_drc $reports_dir/5_route_drc_check.rpt
wiring_check
