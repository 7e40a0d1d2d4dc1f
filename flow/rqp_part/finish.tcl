# ======================================================================
# finish.tcl : fill, supplies, final database, netlist and parasitics
# ======================================================================

set flow_dir  $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
set name      $::env(DESIGN_NAME)
source $flow_dir/corners.tcl
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $flow_dir/reports.tcl
source $::env(STAGE_HOOKS)

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas} {
    repair_antennas -ratio_margin 10
    detailed_route -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $stage_dir/drc_antenna.rpt
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
}
puts "finish: $antennas antenna violations"

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------
# Plain fillers only: the kit's decap cells carry M1 obstructions that
# could meet the routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

drt::check_drc -output_file $stage_dir/drc.rpt
puts "finish: [drc_count $stage_dir/drc.rpt] routing violations with fill"
wiring_check

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $stage_dir/$name.odb
write_def $stage_dir/$name.def
write_verilog $stage_dir/$name.v
write_verilog -include_pwr_gnd $stage_dir/${name}_power.v

# ----------------------------------------------------------------------
# Parasitics and timing on extracted wires
# ----------------------------------------------------------------------
# The kit has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$name.spef
read_spef $stage_dir/$name.spef
stage_reports $stage_dir
