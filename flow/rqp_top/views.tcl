# ======================================================================
# views.tcl : Liberty timing view of the routed top, one corner
# ======================================================================

# One corner a session, because with several loaded the fast view takes
# the slow clock-to-output and hides hold at the next level.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
set corner   $::env(VIEW_CORNER)
set kit      [string toupper $corner]

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $::env(PART_VIEWS)/rqp_part_$corner.lib

# ----------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------
write_timing_model -library_name rqp_top_$corner -cell_name rqp_top $::env(VIEW_LIB)
