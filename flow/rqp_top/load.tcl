# ======================================================================
# load.tcl : timing libraries and wire values of the top
# ======================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(LIB_CORNER)

# ----------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------
foreach vt $::env(LIB_VTS) {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Without a timing view of the placed partition the boxes have no arcs,
# and paths through them are left untimed.
if {[info exists ::env(PARTITION_LIB)] && [file exists $::env(PARTITION_LIB)]} {
    read_liberty $::env(PARTITION_LIB)
}

# ----------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------
source $platform/setRC.tcl
