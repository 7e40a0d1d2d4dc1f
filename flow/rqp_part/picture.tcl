# ======================================================================
# picture.tcl : small picture of the routed partition
# ======================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# The rails and the band blockages would cover the cells, so they are
# dropped in this session before the picture is taken.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $wire }
}
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }

save_image -width 480 $::env(IMAGE)
