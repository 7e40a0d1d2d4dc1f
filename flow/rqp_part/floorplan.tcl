# ======================================================================
# floorplan.tcl : die, macros, pins, grid and scan flops
# ======================================================================

set flow_dir $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
source $flow_dir/load.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------
# Each flop is counted at the area of the scan flop that replaces it
# after the floorplan, so that the core is sized for the scan netlist.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ----------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------
# The SRAMs stand in one row along the north edge. Their footprint with
# halos is 4 widths and 5 halos long: u_tok0 at the west edge has no
# west halo, and u_tok1 and u_coef0 stand back to back.
set ram       [$db findMaster fakeram_256x128]
set ram_w     [expr {[$ram getWidth] / double($dbu)}]
set ram_h     [expr {[$ram getHeight] / double($dbu)}]
set halo      $::env(MACRO_HALO)
set period    $::env(M6_BAND_PERIOD)

set height    [expr {$period * ceil(($ram_h + $halo + $::env(MACRO_BAND)) / $period)}]
set blocked_w [expr {4 * $ram_w + 5 * $halo}]
set free_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set width     [expr {($free_area + $blocked_w * ($ram_h + $halo)) / $height}]
# Eight sites, and nine M5 tracks, so that a mirrored copy keeps both grids.
set width     [expr {0.432 * ceil($width / 0.432)}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um, band under SRAMs %.2f um" \
    $cell_area $width $height [expr {$height - $ram_h - $halo}]]

# ----------------------------------------------------------------------
# Macros, pins, reserved tracks
# ----------------------------------------------------------------------
source $flow_dir/macros.tcl
source $flow_dir/bands.tcl
source $flow_dir/pins.tcl

# ----------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------
set tap_cell TAPCELL_ASAP7_75t_[string index [lindex $::env(LIB_VTS) 0] 0]
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo
source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------
source $flow_dir/scan.tcl
scan_swap_flops

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------
report_design_area
write_db  $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
