# ======================================================================
# partitions.tcl : four hardened partitions, 2x2 around the spine
# ======================================================================

# Each partition faces the spine with its pin edge, which is east in R0.
set partition_plan {
    u_part0 R0   west north
    u_part1 MY   east north
    u_part2 MX   west south
    u_part3 R180 east south
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rqp_part"} {
        lappend partitions [$inst getName]
    }
}
if {[llength $partitions] != 4} {
    utl::error FLW 2 "Expected four instances of rqp_part, found [llength $partitions]."
}

# A partition's signal pins sit on its own M4 tracks. Mirrored in y,
# they land between the top's tracks unless the south row is raised by
# the remainder below, which puts every pin of both rows on a track.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] \
    m4_origin m4_count m4_step
set partition_height_dbu [expr {round($partition_height * $dbu)}]
set south_y [microns [expr {((2 * $m4_origin - $partition_height_dbu) % $m4_step + $m4_step) % $m4_step}]]
if {$south_y + $partition_height >= $north_y} {
    utl::error FLW 6 "No channel is left between the rows."
}

foreach {name orient column row} $partition_plan {
    if {[lsearch -exact $partitions $name] < 0} {
        utl::error FLW 3 "Partition $name is not in the netlist."
    }
    set x [expr {$column eq "west" ? 0.0 : $east_x}]
    set y [expr {$row eq "south" ? $south_y : $north_y}]
    place_block [$block findInst $name] $x $y $orient
}
