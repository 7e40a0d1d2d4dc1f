# ======================================================================
# blockages.tcl : M6 bands reserved for the array's operand buses
# ======================================================================

# Hooks are sourced inside a procedure of the flow, so this file runs
# itself again at global level.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

source [file join [file dirname [file normalize [info script]]] layout.tcl]
source [file join $flow_dir .. common m6_bands.tcl]

set m6_layer [[ord::get_db_tech] findLayer M6]

# Band heights over one partition, in top coordinates. A mirrored
# partition counts its bands from its top edge.
proc partition_bands {inst} {
    global m6_band_period m6_band_height m6_band_offset
    set box    [$inst getBBox]
    set bottom [microns [$box yMin]]
    set top    [microns [$box yMax]]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    set bands {}
    for {set start $m6_band_offset} {$start + $m6_band_height <= $top - $bottom + 1e-6} \
            {set start [expr {$start + $m6_band_period}]} {
        if {$flipped} {
            lappend bands [list [expr {$top - $start - $m6_band_height}] [expr {$top - $start}]]
        } else {
            lappend bands [list [expr {$bottom + $start}] [expr {$bottom + $start + $m6_band_height}]]
        }
    }
    return [lsort -real -index 0 $bands]
}

# ----------------------------------------------------------------------
# Bands of each row
# ----------------------------------------------------------------------
# Both partitions of a row must reserve the same heights, which then
# run across the whole die width, spine included. The channel between
# the rows lies at heights where no partition has a band, so it keeps
# all its M6 tracks for the top's pipelines and pins.
set row_bands {}
foreach {west east} {u_part2 u_part3 u_part0 u_part1} {
    set west_bands [partition_bands [$block findInst $west]]
    set east_bands [partition_bands [$block findInst $east]]
    if {$west_bands ne $east_bands} {
        utl::error FLW 10 "M6 bands of $west and $east differ."
    }
    lappend row_bands $west_bands
}
lassign $row_bands south_bands north_bands

# ----------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------
set m6_bands [concat $south_bands $north_bands]
foreach band $m6_bands {
    lassign $band bottom top
    odb::dbObstruction_create $block $m6_layer \
        0 [expr {round($bottom * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($top * $dbu)}]
}
utl::info FLW 11 "[llength $m6_bands] M6 bands reserved across the die."
