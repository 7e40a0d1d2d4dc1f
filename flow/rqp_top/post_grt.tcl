# ======================================================================
# post_grt.tcl : threshold recovery and reports on global routes
# ======================================================================

# Hooks are sourced inside a procedure of the flow, so this file runs
# itself again at global level.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

source [file join [file dirname [file normalize [info script]]] layout.tcl]
source $flow_dir/modes.tcl

# ----------------------------------------------------------------------
# Threshold recovery
# ----------------------------------------------------------------------
source $flow_dir/vt_recovery.tcl
estimate_parasitics -global_routing
recover_thresholds $::env(VT_RECOVERY_SLACK) $::env(SETUP_SLACK_MARGIN) $reports_dir/vt_recovery.txt

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
stage_reports 5_1_grt
write_def $results_dir/5_1_grt.def
