# ======================================================================
# speed_flat.tcl : flat timing of a study copy, every endpoint listed
# ======================================================================
# The project's flat-timing session (scripts/flat_timing.tcl, with its
# FLAT_* environment), then into FLAT_OUT for each check: summary lines
# and one line 'path SLACK STARTPOINT ENDPOINT' for every endpoint
# (endpoints_CHECK.txt). With SPEED_PAIRS, a file of 'CLASS|START|END'
# lines, the full report of each pair's worst path (classes_CHECK.rpt).

source [file join [file dirname [info script]] flat_timing.tcl]

proc speed_object {name} {
    if {[string first / $name] < 0} {
        set object [get_ports -quiet $name]
        if {[llength $object]} { return $object }
    }
    return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    if {[info exists ::env(SPEED_PAIRS)]} {
        set report $out_dir/classes_${check}.rpt
        file delete $report
        set channel [open $::env(SPEED_PAIRS)]
        foreach line [split [read $channel] \n] {
            if {$line eq ""} continue
            lassign [split $line |] class start end
            set from [speed_object $start]
            set to   [speed_object $end]
            if {![llength $from] || ![llength $to]} { error "speed_flat: cannot find $start or $end" }
            report_checks -path_delay $delay -from $from -to $to \
                -format full_clock_expanded -fields {cap fanout} -digits 1 > $report.one
            set one [open $report.one]
            set text [read $one]
            close $one
            set append [open $report a]
            puts $append "Class: $class\n$text"
            close $append
        }
        close $channel
        file delete $report.one
        puts "speed_flat $check classes done"
        continue
    }
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                  -sort_by_slack]
    set failing 0
    foreach end $ends {
        if {[get_property $end slack] < 0} { incr failing }
    }
    set channel [open $out_dir/endpoints_${check}.txt w]
    puts $channel [format "worst %s %.1f" $check [worst_slack -$delay]]
    puts $channel [format "tns %s %.1f" $check [total_negative_slack -$delay]]
    puts $channel "failing $check $failing"
    puts $channel "endpoints $check [llength $ends]"
    foreach end $ends {
        puts $channel [format "path %.1f %s %s" [get_property $end slack] \
                           [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]]]
    }
    close $channel
    puts "speed_flat $check $failing failing of [llength $ends]"
}
