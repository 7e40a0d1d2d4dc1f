# ======================================================================
# post_pdn.tcl : bump list and top pins, once the grid is drawn
# ======================================================================

# Hooks are sourced inside a procedure of the flow, so this file runs
# itself again at global level. The bump grid comes from pdn.tcl in the
# same session.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

source [file join [file dirname [file normalize [info script]]] layout.tcl]

# ----------------------------------------------------------------------
# Bump list
# ----------------------------------------------------------------------
# Each bump lands on the nearest M9 strap of its net, found among the
# straps that pdngen drew, over the length of its pad. The pad is given
# as points on the strap's centre line, BUMP_FEED_STEP apart, because the
# drop analysis feeds a net at points and M9 is thin enough that a
# single point overstates the drop near every bump.
proc m9_strap_centres {net_name} {
    global block
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return [lsort -integer -unique $centres]
}

proc nearest {value candidates} {
    set best [lindex $candidates 0]
    foreach candidate $candidates {
        if {abs($candidate - $value) < abs($best - $value)} {
            set best $candidate
        }
    }
    return $best
}

set strap_centres [dict create VDD [m9_strap_centres VDD] VSS [m9_strap_centres VSS]]
set feeds [dict create VDD {} VSS {}]
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        set strap_x [microns [nearest [expr {round($x * $dbu)}] [dict get $strap_centres $net]]]
        set half_pad [expr {$::env(BUMP_PAD) / 2.0}]
        for {set offset -$half_pad} {$offset <= $half_pad + 1e-6} \
                {set offset [expr {$offset + $::env(BUMP_FEED_STEP)}]} {
            dict lappend feeds $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
        }
    }
}

set bump_file [open $results_dir/bumps.toml w]
puts $bump_file "\[power\]"
foreach net {VDD VSS} {
    puts $bump_file "sources.$net = \[\n    [join [dict get $feeds $net] ",\n    "],\n\]"
}
close $bump_file
utl::info FLW 20 "$bump_columns x $bump_rows bumps at $bump_pitch um, listed in $results_dir/bumps.toml."

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
source $flow_dir/pins.tcl
