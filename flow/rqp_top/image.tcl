# ======================================================================
# image.tcl : layout picture of the top from its DEF
# ======================================================================

source [file join [file dirname [file normalize [info script]]] config.tcl]
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(IMAGE_DEF)

# The supply grid is dropped from the session, not from the DEF, so
# that blocks, pins and cells show through it.
foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
