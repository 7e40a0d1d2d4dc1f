# ======================================================================
# reports.tcl : slack by scene, clocks, limits and area
# ======================================================================

proc stage_reports {prefix} {
    # worst slack by scene, then totals
    foreach scene [get_scenes] {
        set name [get_name $scene]
        foreach {side delay} {setup max hold min} {
            with_output_to_variable text {
                report_checks -scenes $name -path_delay $delay -group_path_count 1 -format end -digits 1
            }
            set slack ""
            foreach line [split $text \n] {
                if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> value]} { set slack $value; break }
            }
            puts [format "slack: %-9s %-5s %8s ps" $name $side $slack]
        }
        report_checks -scenes $name -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > ${prefix}_setup_$name.rpt
        report_checks -scenes $name -path_delay min -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > ${prefix}_hold_$name.rpt
    }
    report_tns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # clock tree
    report_clock_skew -digits 1
    report_clock_latency -digits 1

    # slew, capacitance and fanout
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
    set channel [open ${prefix}_limits.rpt]
    puts "limits: [llength [split [string trim [read $channel]] \n]] report lines"
    close $channel

    report_design_area
    threshold_report
}

# Share of each threshold among the logic cells, without taps and fill.
proc threshold_report {} {
    set block [ord::get_db_block]
    set thresholds [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr thresholds $vt }
    }
    set cells [tcl::mathop::+ {*}[dict values $thresholds]]
    puts [format "thresholds: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
        {*}[lmap vt {L R SL} { expr {100.0 * [dict get $thresholds $vt] / $cells} }]]
}

proc drc_count {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
