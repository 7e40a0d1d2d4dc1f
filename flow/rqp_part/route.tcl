# ======================================================================
# route.tcl : global route, repair, detailed route
# ======================================================================

set flow_dir  $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
set name      $::env(DESIGN_NAME)
source $flow_dir/corners.tcl
read_db $::env(CTS_DB)
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $flow_dir/reports.tcl
source $::env(STAGE_HOOKS)

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# The reserved M6 bands are obstructions in the database, so neither
# router enters them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(ROUTE_ADJUSTMENT_M6)
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)

# Buffers from timing repair can leave slews that the extraction at
# sign-off reads up to a tenth higher, so limits are repaired again with
# a margin.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# scan_en is constant in both modes, so the repairs above leave its tree
# alone. It switches between shift and capture, so its limits are
# repaired here with the case lifted, and the modes are read again.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
set_mode func
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
source $flow_dir/modes.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
stage_reports $stage_dir
write_db $stage_dir/${name}_global.odb

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $stage_dir/drc.rpt \
    -verbose 1

# ----------------------------------------------------------------------
# Repair on extracted wires, checks
# ----------------------------------------------------------------------
routed_repair

drt::check_drc -output_file $stage_dir/drc_check.rpt
puts "route: [drc_count $stage_dir/drc_check.rpt] violations after detailed routing"
check_antennas -report_file $stage_dir/antenna.rpt
wiring_check

write_db  $stage_dir/$name.odb
write_def $stage_dir/$name.def
