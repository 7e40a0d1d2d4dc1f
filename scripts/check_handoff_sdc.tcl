# ======================================================================
# check_handoff_sdc.tcl : one delivered SDC in a plain session
# ======================================================================
# One mode and corner a session, loaded from the hand-off files alone in
# the order an integrator would use. Only the commands listed by the
# check are looked up when CHECK_SDC_ONLY_COMMANDS is set.

set report [open $::env(CHECK_SDC_OUT) w]

# ----------------------------------------------------------------------
# Commands of the file
# ----------------------------------------------------------------------
foreach command $::env(CHECK_SDC_COMMANDS) {
    puts $report "command $command [llength [info commands $command]]"
}
if {[info exists ::env(CHECK_SDC_ONLY_COMMANDS)]} {
    puts $report "done"
    close $report
    exit
}

# ----------------------------------------------------------------------
# Liberty and netlist
# ----------------------------------------------------------------------
foreach library $::env(CHECK_SDC_LIBS) {
    read_liberty $library
}
read_verilog $::env(CHECK_SDC_NETLIST)
link_design $::env(CHECK_SDC_TOP)

# ----------------------------------------------------------------------
# Constraints, then parasitics
# ----------------------------------------------------------------------
# Every message between the markers comes from the SDC, and the check
# fails on any of them.
puts "check_handoff_sdc: sdc begin"
read_sdc $::env(CHECK_SDC_FILE)
puts "check_handoff_sdc: sdc end"
read_spef $::env(CHECK_SDC_SPEF)

# ----------------------------------------------------------------------
# Clocks and reference pins
# ----------------------------------------------------------------------
foreach clock [all_clocks] {
    puts $report "clock [get_name $clock] propagated [get_property $clock is_propagated]"
}

set registers {}
foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
}
foreach name $::env(CHECK_SDC_PINS) {
    set found [get_pins -quiet $name]
    set register [expr {[llength $found] == 1 && [dict exists $registers [get_full_name [lindex $found 0]]]}]
    puts $report "pin $name found [llength $found] register $register"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# A driver whose net reaches nothing, such as an unread input, has no
# parasitics to read, so only drivers of loaded nets count.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set kind ""
set counts {unannotated 0 partially_unannotated 0}
foreach line [split $text "\n"] {
    if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
        set kind [string map {" " _} $kind]
        continue
    }
    set name [string trim $line]
    if {$kind eq "" || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        dict incr counts $kind
    }
}
dict for {kind count} $counts {
    puts $report "unannotated $kind $count"
}

# ----------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------
foreach {side word} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set end [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} {
        puts $report "$word none"
    } else {
        puts $report "$word [format %.4f $worst] $end"
    }
}
puts $report "done"
close $report
