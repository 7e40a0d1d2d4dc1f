# ======================================================================
# post_final.tcl : final timing in both modes on extracted wires
# ======================================================================

# Hooks are sourced inside a procedure of the flow, so this file runs
# itself again at global level.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

source [file join [file dirname [file normalize [info script]]] layout.tcl]
source $flow_dir/modes.tcl

set ::clock_tree_built 1
read_modes
read_spef $results_dir/6_final.spef
stage_reports 6_final
