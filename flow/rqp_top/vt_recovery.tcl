# ======================================================================
# vt_recovery.tcl : LVT and SLVT cells with slack back to RVT
# ======================================================================

# Cells of the data paths whose setup slack exceeds VT_RECOVERY_SLACK
# take the RVT cell of the same size, most slack first. After each swap
# the cell's slack is read again, and the swap is undone where it falls
# under the setup margin. Clock cells stay as the tree was built, and
# hold only gains from slower cells.
proc vt_twin {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master_name -> stem]} {
        return ""
    }
    return ${stem}R
}

proc instance_setup_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc recover_thresholds {min_slack keep_slack report_file} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin [vt_twin [$master getName]]
        if {$twin eq "" || [$master isBlock] || [regexp {^(ICG|DFF|SDF|DHL|DLL|TAP|FILL|DECAP|TIE)} [$master getName]]} {
            continue
        }
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} {
            continue
        }
        set slack [instance_setup_slack $inst]
        if {$slack > $min_slack && $slack < 1e29} {
            lappend candidates [list $inst $twin $slack]
        }
    }

    set swapped 0
    set undone 0
    foreach entry [lsort -real -decreasing -index 2 $candidates] {
        lassign $entry inst twin
        set old [[$inst getMaster] getName]
        if {[instance_setup_slack $inst] <= $min_slack} {
            continue
        }
        replace_cell [$inst getName] $twin
        if {[instance_setup_slack $inst] < $keep_slack} {
            replace_cell [$inst getName] $old
            incr undone
        } else {
            incr swapped
        }
    }

    set report [open $report_file w]
    puts $report [format "%-28s %8d" "candidates" [llength $candidates]]
    puts $report [format "%-28s %8d" "swapped to RVT" $swapped]
    puts $report [format "%-28s %8d" "undone" $undone]
    puts $report [format "%-28s %8.1f ps" "worst setup slack" [sta::worst_slack -max]]
    puts $report [format "%-28s %8.1f ps" "worst hold slack" [sta::worst_slack -min]]
    close $report
    utl::info FLW 70 "$swapped of [llength $candidates] LVT and SLVT cells with slack swapped to RVT, $undone undone."
}
