# ======================================================================
# pre_final.tcl : routed DEF with the reserved M6 bands
# ======================================================================

# The final DEF of the flow is written without routing obstructions, so
# the floorplan check and the abstract read the bands from this one.
write_def $::env(RESULTS_DIR)/6_final_bands.def
