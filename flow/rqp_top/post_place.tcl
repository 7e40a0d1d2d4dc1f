# ======================================================================
# post_place.tcl : placed DEF and netlist for the project's checks
# ======================================================================

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
