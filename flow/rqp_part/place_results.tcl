# ======================================================================
# place_results.tcl : placed layout for the checks, paths, thresholds
# ======================================================================

source $::env(PART_SCRIPTS)/reports.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_paths.rpt
report_design_area
threshold_report

# The floorplan check, the early sign-off run and the equivalence proof
# read the placed layout as DEF and Verilog.
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
