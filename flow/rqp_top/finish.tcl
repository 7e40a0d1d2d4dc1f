# ======================================================================
# finish.tcl : antennas, fill, final database, netlist and GDS
# ======================================================================

set flow_dir    [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/scenes.tcl
source $::env(STAGE_HOOKS)
set results_dir $::env(RESULTS_DIR)
set platform    $::env(PLATFORM_DIR)
file mkdir $results_dir

read_corner_libraries
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_modes
set_layout_rules

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
set antennas [check_antennas -report_file $results_dir/antenna.rpt]
if {$antennas} {
    repair_antennas -ratio_margin 10
    detailed_route \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
        -output_drc           $results_dir/drc_antenna.rpt
    set antennas [check_antennas -report_file $results_dir/antenna.rpt]
}
utl::info FLW 60 "$antennas antenna violations."

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------
# Plain fillers only, because the kit's decap cells carry M1
# obstructions that could meet routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $results_dir/drc.rpt
wiring_check

# ----------------------------------------------------------------------
# Database, DEF and netlists
# ----------------------------------------------------------------------
# These are written before extraction, which drops the router's patches.
write_db  $results_dir/rqp_top.odb
write_def $results_dir/rqp_top.def
write_verilog $results_dir/rqp_top.v
write_verilog -include_pwr_gnd $results_dir/rqp_top_power.v

# ----------------------------------------------------------------------
# GDS of the top's own cells
# ----------------------------------------------------------------------
# The partitions and SRAMs stay empty cells here, and the merge step
# brings in the partition's own layout.
set cell_layouts {}
foreach vt {L R SL} {
    lappend cell_layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
write_cell_layout $platform/KLayout/asap7.lyt $cell_layouts $::env(GDS_EMPTY_CELLS) \
    $results_dir/rqp_top_cells.gds

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports $results_dir
