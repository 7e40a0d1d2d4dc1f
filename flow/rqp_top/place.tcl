# ======================================================================
# place.tcl : global placement, repair and global route of the top
# ======================================================================

set flow_dir    [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set results_dir $::env(RESULTS_DIR)

read_db $::env(FLOORPLAN_DB)
source $flow_dir/load.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------
buffer_ports
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
global_connect

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
source $flow_dir/scan.tcl
scan_stitch_chains $::env(SCAN_FIRST_PORT) $::env(SCAN_CHAINS) $::env(SCAN_CLOCKS) \
    $::env(SCAN_FIRST_STAGES) $::env(SCAN_LOCKUP_CELL) $results_dir/scan_chains.txt
buffer_ports -inputs
global_connect
write_db $results_dir/global_place.odb

# ----------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $results_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 > $results_dir/placed_hold.rpt
set timing [open $results_dir/placed_timing.txt w]
puts $timing [format "%-22s %10.1f ps" "setup WNS"  [sta::worst_slack -max]]
puts $timing [format "%-22s %10.1f ps" "setup TNS"  [sta::total_negative_slack -max]]
puts $timing [format "%-22s %10.1f ps" "hold WNS"   [sta::worst_slack -min]]
close $timing

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
global_route -verbose -allow_congestion -congestion_report_file $results_dir/congestion.rpt

write_db  $results_dir/placed.odb
write_def $results_dir/placed.def
