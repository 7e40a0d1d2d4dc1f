# ======================================================================
# final_rc.tcl : extracted wires of the routed top, from DEF
# ======================================================================

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
foreach lef $::env(RC_LEFS) {
    read_lef $lef
}
read_def $::env(RC_DEF)

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------
# The kit's LEF gives the cuts no resistance. These values, in ohms a
# cut, are the platform's own (its setRC.tcl, in kilohms there).
set tech [ord::get_db_tech]
foreach {layer ohms} {
    V1 17.2
    V2 17.2
    V3 17.2
    V4 11.8
    V5 11.8
    V6 8.2
    V7 8.2
    V8 6.3
    V9 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)
