# ======================================================================
# post_final.tcl : final timing in both modes on extracted wires
# ======================================================================

# Hooks are sourced inside a procedure of the flow, so this file runs
# itself again at global level.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

source [file join [file dirname [file normalize [info script]]] layout.tcl]
source $flow_dir/modes.tcl
source $::env(STAGE_HOOKS)

# ----------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------
# FINAL_SPEF names wires extracted as sign-off extracts them, which the
# change flow hands over. The router's own extraction gives about 12%
# more capacitance, so it stands only where no such file is given.
set spef $results_dir/6_final.spef
if {[info exists ::env(FINAL_SPEF)] && $::env(FINAL_SPEF) ne ""} {
    set spef $::env(FINAL_SPEF)
}

# The wires are read before the constraints as well, because the port
# budgets take their reference pins from the clock arrivals on them.
read_spef $spef
signoff_timing

# ----------------------------------------------------------------------
# Modes and reports
# ----------------------------------------------------------------------
set ::clock_tree_built 1
read_modes 0
read_spef $spef
stage_reports 6_final
