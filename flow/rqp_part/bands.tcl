# ======================================================================
# bands.tcl : M6 tracks reserved for the array's buses
# ======================================================================
# One band of M6_BAND_HEIGHT at the centre of every M6_BAND_PERIOD, from
# the south edge up, across the whole width. The top continues the same
# heights across the spine.

set m6          [[ord::get_db_tech] findLayer M6]
set period      $::env(M6_BAND_PERIOD)
set band_height $::env(M6_BAND_HEIGHT)
set band_start  [expr {($period - $band_height) / 2}]
set band_count  [expr {int(round($height / $period))}]

set reserved_bands {}
for {set band 0} {$band < $band_count} {incr band} {
    set y_low  [expr {$band * $period + $band_start}]
    set y_high [expr {$y_low + $band_height}]
    odb::dbObstruction_create $block $m6 0 [expr {round($y_low * $dbu)}] \
        [expr {round($width * $dbu)}] [expr {round($y_high * $dbu)}]
    lappend reserved_bands [list $y_low $y_high]
}
puts "bands: [llength $reserved_bands] M6 bands of $band_height um, first at $band_start um"
