# ======================================================================
# corners.tcl : technology and Liberty of every timing corner
# ======================================================================

set platform $::env(PLATFORM_DIR)
set corners  $::env(TIMING_CORNERS)

# ----------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# ----------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------
# The SRAM has a typical view only, which every corner takes with the
# derate that the constraints give it.
define_corners {*}[string tolower $corners]
set corner_libraries [dict create]
foreach corner $corners {
    set files {}
    foreach vt $::env(LIB_VTS) {
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $platform/lib/NLDM/fakeram_256x128.lib
    foreach file $files { read_liberty -corner [string tolower $corner] $file }
    dict set corner_libraries $corner $files
}
