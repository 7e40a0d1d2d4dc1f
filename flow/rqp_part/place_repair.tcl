# ======================================================================
# place_repair.tcl : setup repair on placement estimates
# ======================================================================

estimate_parasitics -placement
repair_timing_helper -setup
