# ======================================================================
# views.tcl : abstract or one corner's timing view for the top
# ======================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/corners.tcl
read_db $::env(FINAL_DB)

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
# Every layer that the partition uses is closed over its whole area, so
# the top reaches the pins at the edge and routes over it on M7 alone.
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    exit
}

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(FINAL_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name rqp_part_[string tolower $corners] \
    -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
