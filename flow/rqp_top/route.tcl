# ======================================================================
# route.tcl : global route, repair and detailed route of the top
# ======================================================================

set flow_dir    [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/scenes.tcl
source $::env(STAGE_HOOKS)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

read_corner_libraries
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_modes
set_layout_rules

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# The reserved M6 bands are obstructions in the database, and M8 and M9
# carry only the mesh, so signals stay on M2 to M7.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(ROUTE_ADJUSTMENT_M6)
global_route -congestion_report_file $results_dir/congestion.rpt -verbose

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
stage_reports $results_dir
write_db $results_dir/rqp_top_global.odb

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $results_dir/drc.rpt \
    -verbose 1

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------
routed_repair

detailed_route -check_only -output_drc $results_dir/drc_check.rpt
check_antennas -report_file $results_dir/antenna.rpt
wiring_check

write_db  $results_dir/rqp_top.odb
write_def $results_dir/rqp_top.def
