# ======================================================================
# speed_timing.tcl : one level at global route, one corner a session
# ======================================================================
# Run in the make flow's environment of the level (its 'run' target),
# with CORNERS set to the corner alone, so that no delay or clock latency
# is mixed between corners. Setup is taken at SS and hold at FF. Writes
# into SPEED_OUT:
#   LEVEL_CORNER.spef      wire estimates from the global routes
#   LEVEL.v                the netlist at global route (slow corner only)
#   LEVEL_CORNER.txt       summary lines, then one line for every endpoint:
#                          'path SLACK STARTPOINT ENDPOINT'
# With SPEED_PAIRS, a file of 'CLASS|START|END' lines, it writes instead
# LEVEL_CORNER_classes.rpt: the full report of each pair's worst path.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb

set level  $::env(SPEED_LEVEL)
set corner [lindex $::env(CORNERS) 0]
set out    $::env(SPEED_OUT)
file mkdir $out

# The flow's constraints name the slow library of the driving cell,
# which a session of another corner has not loaded: the cell is then
# found by its name alone.
set channel [open $::env(RESULTS_DIR)/5_1_grt.sdc]
set constraints [regsub -all {\s-library\s+\S+} [read $channel] ""]
close $channel
set sdc $out/${level}_${corner}.sdc
set channel [open $sdc w]
puts $channel $constraints
close $channel
read_sdc $sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

set check [dict get {ss setup ff hold} $corner]
set delay [dict get {setup max hold min} $check]

# ----------------------------------------------------------------------
# Full reports of chosen paths
# ----------------------------------------------------------------------
proc speed_object {name} {
    if {[string first / $name] < 0} {
        set object [get_ports -quiet $name]
        if {[llength $object]} { return $object }
    }
    return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

if {[info exists ::env(SPEED_PAIRS)]} {
    estimate_parasitics -global_routing
    set report $out/${level}_${corner}_classes.rpt
    file delete $report
    set channel [open $::env(SPEED_PAIRS)]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        lassign [split $line |] class start end
        set from [speed_object $start]
        set to   [speed_object $end]
        if {![llength $from] || ![llength $to]} { error "speed_timing: cannot find $start or $end" }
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
    puts "speed_timing $level $corner classes done"
    exit
}

# ----------------------------------------------------------------------
# Every endpoint
# ----------------------------------------------------------------------
estimate_parasitics -global_routing -spef_file $out/${level}_${corner}.spef
if {$corner eq "ss"} {
    write_verilog $out/${level}.v
}

set channel [open $out/${level}_${corner}.txt w]

# Hold buffers that the flow's repairs inserted, by master
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    dict incr masters [[$inst getMaster] getName]
}
set total 0
dict for {master number} $masters { incr total $number }
puts $channel "hold_buffers $total [join [lmap {m n} $masters {format %s=%d $m $n}] { }]"

puts $channel [format "worst %s %.1f" $check [worst_slack -$delay]]
puts $channel [format "tns %s %.1f" $check [total_negative_slack -$delay]]
set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set failing 0
foreach end $ends {
    if {[get_property $end slack] < 0} { incr failing }
}
puts $channel "failing $check $failing"
puts $channel "endpoints $check [llength $ends]"
foreach end $ends {
    puts $channel [format "path %.1f %s %s" [get_property $end slack] \
                       [get_full_name [get_property $end startpoint]] \
                       [get_full_name [get_property $end endpoint]]]
}
close $channel
puts "speed_timing $level $corner done"
