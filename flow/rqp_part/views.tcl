# ======================================================================
# views.tcl : abstract or one corner's timing view for the top
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
# Every layer that the partition uses is closed over its whole area, so
# the top reaches the pins at the edge and routes over it on M7. The
# reserved M6 bands, the database's M6 obstructions, are then cut out
# of the closed M6 again, so that the array's buses can cross.
# The closed layers come out 23 nm beyond the die on the south and north
# edges, over the top's rows at the die edge, so every obstruction is
# clipped to the outline before the bands are cut.
if {[info exists ::env(VIEW_LEF)]} {
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M6"} continue
        lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    set bands [lsort -real -index 0 $bands]
    if {![llength $bands]} { error "views: no reserved M6 bands in the database" }

    set closed $::env(VIEW_LEF).closed
    write_abstract_lef -bloat_occupied_layers $closed
    set channel [open $closed]
    set lines [split [read $channel] \n]
    close $channel

    set die    [$block getDieArea]
    set width  [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    if {[$die xMin] != 0 || [$die yMin] != 0} { error "views: die area does not start at 0 0" }

    set output {}
    set layer ""
    set in_obstruction 0
    set cut 0
    set clipped 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        if {$first eq "SIZE" && ([lindex $words 1] != $width || [lindex $words 3] != $height)} {
            error "views: abstract size [lrange $words 1 3] differs from the die area $width by $height"
        }
        if {$first eq "OBS"} { set in_obstruction 1 }
        if {$in_obstruction && $first eq "END"} { set in_obstruction 0 }
        if {$in_obstruction && $first eq "LAYER"} { set layer [lindex $words 1] }
        if {!$in_obstruction || $first ni {RECT POLYGON}} {
            lappend output $line
            continue
        }
        if {$first ne "RECT" || [llength $words] != 6} { error "views: cannot clip the obstruction: $line" }

        # Clip to the outline
        lassign [lrange $words 1 4] x1 y1 x2 y2
        set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
        if {min($x1, $x2) < 0 || min($y1, $y2) < 0 || max($x1, $x2) > $width || max($y1, $y2) > $height} {
            incr clipped
            lassign [list [expr {max(min($x1, $x2), 0)}] [expr {max(min($y1, $y2), 0)}] \
                          [expr {min(max($x1, $x2), $width)}] [expr {min(max($y1, $y2), $height)}]] x1 y1 x2 y2
            if {$x1 >= $x2 || $y1 >= $y2} continue
            set values {}
            foreach value [list $x1 $y1 $x2 $y2] { lappend values [regsub {\.?0+$} [format %.4f $value] ""] }
            set line "${indent}RECT  [join $values] ;"
        }
        if {$layer ne "M6"} {
            lappend output $line
            continue
        }

        # Cut the bands out of M6
        set bottom $y1
        foreach band $bands {
            lassign $band low high
            if {$high <= $bottom || $low >= $y2} continue
            if {$low > $bottom} { lappend output [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent $x1 $bottom $x2 $low] }
            set bottom [expr {max($bottom, $high)}]
            incr cut
        }
        if {$bottom < $y2} { lappend output [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent $x1 $bottom $x2 $y2] }
    }

    # No M6 obstruction may remain in a band.
    set layer ""
    set in_obstruction 0
    foreach line $output {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        if {$first eq "OBS"} { set in_obstruction 1 }
        if {$in_obstruction && $first eq "END"} { set in_obstruction 0 }
        if {$in_obstruction && $first eq "LAYER"} { set layer [lindex $words 1] }
        if {!$in_obstruction || $layer ne "M6" || $first ne "RECT"} continue
        lassign [lrange $words 1 4] x1 y1 x2 y2
        foreach band $bands {
            lassign $band low high
            if {$y1 < $high - 1e-4 && $y2 > $low + 1e-4} { error "views: M6 obstruction $y1 to $y2 um meets the band at $low um" }
        }
    }

    set channel [open $::env(VIEW_LEF) w]
    puts -nonewline $channel [join $output \n]
    close $channel
    file delete $closed
    puts "views: $clipped obstructions clipped to the outline, [llength $bands] M6 bands opened, $cut obstructions cut"
    exit
}

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------
set corner [lindex $::env(CORNERS) 0]
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_power
write_timing_model -library_name rqp_part_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
