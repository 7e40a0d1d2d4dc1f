# ======================================================================
# place.tcl : global placement, scan chains, detailed placement
# ======================================================================

set flow_dir  $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
set name      $::env(DESIGN_NAME)
source $flow_dir/load.tcl

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair must not bring flops without a scan twin, clock gates or the
# fractional sizes that the platform bars.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDF* ICG*}

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $flow_dir/scan.tcl
scan_stitch_chains $::env(SCAN_CHAINS) $::env(SCAN_NOT_LAST)

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
global_connect

write_db  $stage_dir/${name}_global.odb
write_def $stage_dir/${name}_global.def

# ----------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/paths.rpt
report_design_area

set thresholds [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr thresholds $vt }
}
set cells [tcl::mathop::+ {*}[dict values $thresholds]]
puts [format "thresholds: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    {*}[lmap vt {L R SL} { expr {100.0 * [dict get $thresholds $vt] / $cells} }]]

write_db  $stage_dir/$name.odb
write_def $stage_dir/$name.def
write_verilog $stage_dir/$name.v
