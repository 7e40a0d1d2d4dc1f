# ======================================================================
# route_detail_post.tcl : repair on extracted wires, thresholds, checks
# ======================================================================

source $::env(ROUTER_HOOKS)
source $::env(PART_SCRIPTS)/reports.tcl
set ::clock_tree_built 1
source $::env(PART_SCRIPTS)/modes.tcl

routed_repair
source $::env(PART_SCRIPTS)/thresholds.tcl

drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc_check.rpt
puts "route: [drc_count $::env(REPORTS_DIR)/5_route_drc_check.rpt] violations after detailed routing"
wiring_check
