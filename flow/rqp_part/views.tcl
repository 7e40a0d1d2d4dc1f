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

    set output {}
    set layer ""
    set in_obstruction 0
    set cut 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        if {$first eq "OBS"} { set in_obstruction 1 }
        if {$in_obstruction && $first eq "END"} { set in_obstruction 0 }
        if {$in_obstruction && $first eq "LAYER"} { set layer [lindex $words 1] }
        if {!$in_obstruction || $layer ne "M6" || $first ne "RECT"} {
            lappend output $line
            continue
        }
        lassign [lrange $words 1 4] x1 y1 x2 y2
        set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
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
    puts "views: [llength $bands] M6 bands opened in the abstract, $cut obstructions cut"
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
