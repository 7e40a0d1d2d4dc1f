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

# ----------------------------------------------------------------------
# Core reset synchronizer
# ----------------------------------------------------------------------
# rst_n is bounded by one period from its port delay, which counts from
# the registers' mean clock arrival, so the first stage's setup time
# binds. That flop takes the LVT scan flop, with about 10 ps less setup
# at SS; the flavors share one layout, so no wire moves.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match {u_core_reset.stage*} [$inst getName]] &&
        [regexp {^(SDFHx\d_ASAP7_75t_)(R|SL)$} $master -> stem]} {
        $inst swapMaster [$db findMaster ${stem}L]
        utl::info FLW 71 "[$inst getName] takes ${stem}L."
    }
}

routed_repair

detailed_route -check_only -output_drc $reports_dir/5_route_drc_check.rpt
wiring_check
