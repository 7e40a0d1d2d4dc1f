# ======================================================================
# route_global_post.tcl : limit margins and the scan enable tree
# ======================================================================

source $::env(PART_SCRIPTS)/reports.tcl

global_route -start_incremental
estimate_parasitics -global_routing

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
source $::env(PART_SCRIPTS)/modes.tcl

source $::env(PART_SCRIPTS)/../common/spare_padding.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt

estimate_parasitics -global_routing
stage_reports $::env(REPORTS_DIR)/5_1_grt

# The congestion picture is drawn from this layout by the open tool.
write_def $::env(RESULTS_DIR)/5_1_grt.def
