# ======================================================================
# pins.tcl : signal pins on the east edge
# ======================================================================
# North to south by interface, clk at the middle of the edge. The reset
# goes between the INT4 and memory-test pins.

set interfaces {in_ coef_ max_ recip_ quant_ rst_n bist_ scan_}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------
set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend signal_pins [$bterm getName]
}

set ordered {}
foreach group $interfaces {
    set members {}
    foreach name $signal_pins {
        foreach prefix $group {
            if {[string match ${prefix}* $name]} { lappend members $name }
        }
    }
    lappend ordered {*}[lsort -dictionary -unique $members]
}
set missing [lsearch -all -inline -not -exact $signal_pins clk]
foreach name $ordered { set missing [lsearch -all -inline -not -exact $missing $name] }
if {[llength $missing]} { error "pins: no interface for [join $missing]" }
set ordered [linsert $ordered [expr {[llength $ordered] / 2}] clk]

# ----------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------
# M4 tracks of the east edge, at least two pitches apart. Pins that M4
# cannot take go to M6 tracks outside the reserved bands.
set m4_pitch  0.048
set m4_offset 0.012
set m4_tracks [expr {int(($height - $m4_offset) / $m4_pitch)}]
set m4_count  [expr {min([llength $ordered], $m4_tracks / 2)}]
set step      [expr {$m4_tracks / double($m4_count + 1)}]

set slots {}
for {set index 1} {$index <= $m4_count} {incr index} {
    set track [expr {$m4_tracks - int(round($index * $step))}]
    lappend slots [list M4 [expr {$m4_offset + $track * $m4_pitch}]]
}

set m6_pitch 0.064
set m6_offset 0.016
for {set track [expr {int(($height - $m6_offset) / $m6_pitch)}]} \
        {[llength $slots] < [llength $ordered] && $track >= 0} {incr track -2} {
    set y [expr {$m6_offset + $track * $m6_pitch}]
    set free 1
    foreach band $reserved_bands {
        lassign $band y_low y_high
        if {$y > $y_low - 0.5 && $y < $y_high + 0.5} { set free 0 }
    }
    if {$free} { lappend slots [list M6 $y] }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
foreach name $ordered slot $slots {
    lassign $slot layer y
    place_pin -pin_name $name -layer $layer -location [list $width $y] -force_to_die_boundary
}
puts "pins: [llength $ordered] on the east edge, $m4_count on M4, clk at [format %.3f [lindex $slots [lsearch $ordered clk] 1]] um"
