# ======================================================================
# congestion.tcl : picture of global route congestion
# ======================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# The DEF holds no global routes, so the layout is routed again here
# with the flow's layer settings, and the congestion map is drawn.
source $::env(PART_SCRIPTS)/fastroute.tcl
global_route

set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $wire }
}
save_image -width 400 -display_option [list "Heat Maps/Routing Congestion" true] $::env(IMAGE)
