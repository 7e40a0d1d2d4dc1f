# ======================================================================
# floorplan.tcl : die, partitions, SRAMs, grid and pins of the top
# ======================================================================

set flow_dir    [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set results_dir $::env(RESULTS_DIR)
set platform    $::env(PLATFORM_DIR)
file mkdir $results_dir

# ----------------------------------------------------------------------
# Technology, cells and blocks
# ----------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(PARTITION_LEF)
source $flow_dir/load.tcl

# ----------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Blocks are placed through the database, because the rows stop up to a
# row height short of the die top, which the blocks of the north row
# reach.
proc place_block {inst x y orient} {
    global dbu
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_near {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------
# Sizes from the partition abstract
# ----------------------------------------------------------------------
set partition_master [[ord::get_db] findMaster rqp_part]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# The north row starts on the y grid, so the channel is the largest
# height up to CHANNEL_HEIGHT that keeps the partition pins on tracks.
set north_y [snap_down [expr {$partition_height + $::env(CHANNEL_HEIGHT)}] $::env(PARTITION_GRID_Y)]
set channel_height [expr {$north_y - $partition_height}]
set east_x  [snap_near [expr {$partition_width + $::env(SPINE_WIDTH)}] $::env(PARTITION_GRID_X)]
set spine_width [expr {$east_x - $partition_width}]

set die_width  [expr {$east_x + $partition_width}]
set die_height [expr {$north_y + $partition_height}]

if {$channel_height <= 0 || $channel_height > 10.0} {
    utl::error FLW 1 "Channel of [format %.3f $channel_height] um is outside 0 to 10 um."
}

# ----------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------
# The core starts one row above the die's south edge, so that the
# rails of the first row stay inside the die.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [microns [$site getHeight]]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width $die_height] \
    -site      $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Partitions and SRAMs
# ----------------------------------------------------------------------
source $flow_dir/partitions.tcl
source $flow_dir/macros.tcl

# Rows under the blocks are cut, and every row keeps its end caps and taps.
tapcell \
    -distance       $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_HALO) \
    -halo_width_y   $::env(MACRO_HALO)

# ----------------------------------------------------------------------
# Reserved tracks, power grid and pins
# ----------------------------------------------------------------------
source $flow_dir/blockages.tcl
source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------
source $flow_dir/scan.tcl
scan_swap_flops

# ----------------------------------------------------------------------
# Derived sizes
# ----------------------------------------------------------------------
set sizes [open $results_dir/floorplan_sizes.txt w]
foreach {name value} [list \
        partition_width  $partition_width \
        partition_height $partition_height \
        spine_width      $spine_width \
        channel_height   [expr {$north_y - $south_y - $partition_height}] \
        south_row_y      $south_y \
        north_row_y      $north_y \
        die_width        $die_width \
        die_height       $die_height] {
    set line [format "%-18s %10.3f um" $name $value]
    puts $sizes $line
    puts $line
}
close $sizes

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------
write_db  $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
