# ======================================================================
# final_post.tcl : both modes on extracted wires at every corner
# ======================================================================

source $::env(PART_SCRIPTS)/reports.tcl
set ::clock_tree_built 1
source $::env(PART_SCRIPTS)/modes.tcl

# The kit has one set of extraction rules, which serves every corner.
# The parasitics are read again for every scene, those of the shift
# mode included, which the flow's own reading leaves out.
read_spef $::env(RESULTS_DIR)/6_final.spef
stage_reports $::env(REPORTS_DIR)/6_final
