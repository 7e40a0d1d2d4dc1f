# ======================================================================
# layout.tcl : shared settings, units and sizes of the top's hooks
# ======================================================================

set flow_dir    [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set block       [ord::get_db_block]
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_near {value grid} {
    return [expr {round($value / $grid) * $grid}]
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

# ----------------------------------------------------------------------
# Sizes from the partition abstract
# ----------------------------------------------------------------------
# The same derivation as outline.py, which gave the die.
set partition_master [[ord::get_db] findMaster rqp_part]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set north_y [snap_down [expr {$partition_height + $::env(CHANNEL_HEIGHT)}] $::env(PARTITION_GRID_Y)]
set east_x  [snap_near [expr {$partition_width + $::env(SPINE_WIDTH)}] $::env(PARTITION_GRID_X)]
set die_box    [$block getDieArea]
set die_width  [microns [$die_box xMax]]
set die_height [microns [$die_box yMax]]
