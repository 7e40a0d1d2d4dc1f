# ======================================================================
# thresholds.tcl : LVT and SLVT cells with slack back to RVT
# ======================================================================
# The three thresholds share one footprint and pin layout, so a swap
# needs no new wires. Cells are swapped in rounds of falling slack on
# extracted wires, and every swap on a path that then misses setup,
# hold or a limit is undone.

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_mode func

proc threshold_twin {master from to} {
    if {![regsub "_ASAP7_75t_($from)\$" $master _ASAP7_75t_$to twin]} { return "" }
    if {![llength [get_lib_cells -quiet */$twin]]} { return "" }
    return $twin
}

# Setup slack of the worst path through the cell, in ps.
proc cell_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc worst_hold {} {
    set ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return 1e9 }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Undo the swapped cells on every path below the floor, in ps, and
# those that load its nets, whose input capacitance slows the path too.
proc undo_on_paths {delay floor} {
    set undone 0
    foreach end [find_timing_paths -path_delay $delay -slack_max $floor \
                     -group_path_count 5000 -endpoint_path_count 1] {
        set cells {}
        foreach pin [[$end path] pins] {
            lappend cells [get_full_name [$pin instance]]
            if {[get_property $pin direction] ne "output"} continue
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
                lappend cells [get_full_name [$load instance]]
            }
        }
        foreach name [lsort -unique $cells] {
            if {[dict exists $::swapped $name]} {
                replace_cell $name [dict get $::swapped $name]
                dict unset ::swapped $name
                dict set ::refused $name 1
                incr undone
            }
        }
    }
    return $undone
}

# Undo the swapped drivers of nets over a slew or capacitance limit.
proc undo_on_limits {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set undone 0
    foreach line [split $text \n] {
        set name [lindex $line 0]
        if {$name eq "" || ![llength [set pins [get_pins -quiet $name]]]} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"] {
            set inst [get_full_name [$driver instance]]
            if {[dict exists $::swapped $inst]} {
                replace_cell $inst [dict get $::swapped $inst]
                dict unset ::swapped $inst
                dict set ::refused $inst 1
                incr undone
            }
        }
    }
    return $undone
}

# Clock tree cells, clock gates and flops keep their threshold, because
# the tree was balanced with them. A flop of another threshold has
# another clock pin capacitance, which moves the arrival at every flop
# of its leaf net.
proc threshold_candidates {from to} {
    set candidates {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[regexp {^(ICG|SDF)} $master] || [set twin [threshold_twin $master $from $to]] eq ""} continue
        set odb_inst [[ord::get_db_block] findInst [get_full_name $inst]]
        if {$odb_inst ne "NULL" && [$odb_inst isDoNotTouch]} continue
        set clock 0
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $pin]} { set clock 1 }
        }
        if {!$clock} { lappend candidates [list $inst $master $twin] }
    }
    return $candidates
}

proc threshold_rounds {label candidates floors hold_floor} {
    set ::refused [dict create]
    foreach floor $floors {
        set chosen {}
        foreach entry $candidates {
            lassign $entry inst master twin
            set name [get_full_name $inst]
            if {[dict exists $::swapped $name] || [dict exists $::refused $name]} continue
            if {[cell_slack $inst] >= $floor + $::env(RECOVER_SLACK)} { lappend chosen $entry }
        }
        foreach entry $chosen {
            lassign $entry inst master twin
            replace_cell [get_full_name $inst] $twin
            dict set ::swapped [get_full_name $inst] $master
        }
        set undone 0
        for {set pass 0} {$pass < 20} {incr pass} {
            set step [expr {[undo_on_paths max $::env(RECOVER_SLACK)] + [undo_on_paths min $hold_floor] + [undo_on_limits]}]
            incr undone $step
            if {!$step} break
        }
        puts [format "thresholds: %s above %d ps swapped %d, undone %d" $label $floor [llength $chosen] $undone]
    }
}

# ----------------------------------------------------------------------
# SLVT on paths below the setup margin
# ----------------------------------------------------------------------
# Routing can leave a few lane products short of the margin. Every cell
# on such a path takes its SLVT twin, round by round, and a swap on a
# path that then misses hold is undone.
proc speed_up_rounds {floor hold_floor rounds} {
    set ::sped [dict create]
    set kept [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set chosen 0
        foreach end [find_timing_paths -path_delay max -slack_max $floor \
                         -group_path_count 2000 -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                set inst [$pin instance]
                set name [get_full_name $inst]
                set master [get_property $inst ref_name]
                if {[dict exists $::sped $name] || [dict exists $kept $name] || [regexp {^(ICG|SDF)} $master]} continue
                if {[sta::is_clock $pin] || [set twin [threshold_twin $master L|R SL]] eq ""} continue
                set odb_inst [[ord::get_db_block] findInst $name]
                if {$odb_inst eq "NULL" || [$odb_inst isDoNotTouch]} continue
                replace_cell $name $twin
                dict set ::sped $name $master
                incr chosen
            }
        }
        set undone 0
        foreach end [find_timing_paths -path_delay min -slack_max $hold_floor \
                         -group_path_count 2000 -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                set name [get_full_name [$pin instance]]
                if {[dict exists $::sped $name]} {
                    replace_cell $name [dict get $::sped $name]
                    dict unset ::sped $name
                    dict set kept $name 1
                    incr undone
                }
            }
        }
        puts [format "thresholds: SLVT below %s ps, round %d, swapped %d, undone %d" $floor $round $chosen $undone]
        if {!$chosen} break
    }
}

set hold_floor [expr {min([worst_hold], $::env(HOLD_MARGIN))}]
speed_up_rounds $::env(SETUP_MARGIN) $hold_floor 4
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------
# Rounds of falling slack
# ----------------------------------------------------------------------
# RVT first, then LVT for the SLVT cells that RVT would make too slow.
# Cells that the rounds above made SLVT keep it.
proc unsped {candidates} {
    lmap entry $candidates {
        if {[dict exists $::sped [get_full_name [lindex $entry 0]]]} continue
        set entry
    }
}

set ::swapped [dict create]
threshold_rounds "LVT and SLVT to RVT" [unsped [threshold_candidates L|SL R]] {300 200 140 100 70 50 35 25} $hold_floor
threshold_rounds "SLVT to LVT" [unsped [threshold_candidates SL L]] {100 50 25 15} $hold_floor
puts [format "thresholds: %d cells swapped, setup floor %s ps, hold floor %.1f ps" \
    [dict size $::swapped] $::env(RECOVER_SLACK) $hold_floor]

# The swaps are listed for the leakage figures of the run record.
set channel [open $::env(REPORTS_DIR)/5_route_thresholds.tsv w]
dict for {name master} $::swapped {
    puts $channel "$name\t$master\t[get_property [get_cells $name] ref_name]"
}
close $channel

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
threshold_report
