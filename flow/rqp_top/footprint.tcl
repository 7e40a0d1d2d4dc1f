# ======================================================================
# footprint.tcl : partitions of the top, after the die is made
# ======================================================================

# Hooks are sourced inside a procedure of the flow, so this file runs
# itself again at global level.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

source [file join [file dirname [file normalize [info script]]] layout.tcl]

set die_expected [expr {$east_x + $partition_width}]
if {abs($die_width - $die_expected) > 1e-3 ||
    abs($die_height - ($north_y + $partition_height)) > 1e-3} {
    utl::error FLW 7 "Die of $die_width x $die_height um differs from the partition's outline."
}
set channel_height [expr {$north_y - $partition_height}]
if {$channel_height <= 0 || $channel_height > 10.0} {
    utl::error FLW 1 "Channel of [format %.3f $channel_height] um is outside 0 to 10 um."
}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
source $flow_dir/partitions.tcl

# ----------------------------------------------------------------------
# Derived sizes
# ----------------------------------------------------------------------
file mkdir $reports_dir
set sizes [open $reports_dir/floorplan_sizes.txt w]
foreach {name value} [list \
        partition_width  $partition_width \
        partition_height $partition_height \
        spine_width      [expr {$east_x - $partition_width}] \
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
