# ======================================================================
# image.tcl : pictures of the top's layout from its DEF
# ======================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(PART_LEF)
read_def $::env(IMAGE_DEF)

# The supply grid is dropped from the session, not from the DEF, so
# that blocks, cells and wires show through the M8 and M9 mesh.
foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}

# The heat map is filled only while the viewer runs, so the picture is
# drawn from within it.
proc draw_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {$::env(IMAGE_KIND) eq "congestion"} {
        # The DEF carries no global routes, so the open tool routes the
        # placed top again with the flow's layers and capacities.
        set ::env(MIN_CLK_ROUTING_LAYER) $::env(MIN_ROUTING_LAYER)
        source $::flow_dir/fastroute.tcl
        global_route -allow_congestion
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing ShowLegend 1
        gui::set_heatmap Routing rebuild
    } else {
        gui::set_display_controls "Layers/*" visible true
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Shape Types/*" visible true
    }
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}

gui::show draw_picture false
