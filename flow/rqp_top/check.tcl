# ======================================================================
# check.tcl : checks of the top after global placement
# ======================================================================

# Sourced by scan_stitch.tcl in the global placement session, which has
# the layout and its constraints loaded.

# ----------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $sdc_log]

# ----------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------
# Every check of check_setup counts: untimed endpoints, ports without a
# delay, unclocked registers, loops and clocks that reach a register
# twice.
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
source $flow_dir/../common/tied_clocks.tcl
lassign [drop_tied_clocks $setup_log] remaining tied
set unconstrained [expr {-$tied}]
foreach {match count} [regexp -all -inline {There (?:is|are) (\d+) } $setup_log] {
    incr unconstrained $count
}

# ----------------------------------------------------------------------
# Illegal macros
# ----------------------------------------------------------------------
# A block must be fixed, inside the die and clear of every other block.
set die_box [$block getDieArea]
set grid    [[ord::get_db_tech] getManufacturingGrid]
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
    }
}
set illegal_macros {}
foreach inst $blocks {
    set box [$inst getBBox]
    set fault ""
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set fault "not fixed"
    } elseif {$grid > 0 && ($x % $grid || $y % $grid)} {
        set fault "off the manufacturing grid"
    } elseif {[$box xMin] < [$die_box xMin] || [$box yMin] < [$die_box yMin] ||
              [$box xMax] > [$die_box xMax] || [$box yMax] > [$die_box yMax]} {
        set fault "outside the die"
    } else {
        foreach other $blocks {
            set other_box [$other getBBox]
            if {$other ne $inst &&
                [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                set fault "overlaps [$other getName]"
            }
        }
    }
    if {$fault ne ""} {
        lappend illegal_macros "[$inst getName] $fault"
        puts "illegal macro: [$inst getName] $fault"
    }
}

# ----------------------------------------------------------------------
# Unconnected supplies
# ----------------------------------------------------------------------
set unconnected_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr unconnected_supplies
            if {$unconnected_supplies <= 20} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        incr unconnected_supplies
        puts "supply net $net_name: $message"
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
set report [open $reports_dir/check_place.txt w]
set failed 0
foreach {name count} [list \
        unconstrained_timing    $unconstrained \
        unmatched_constraints   $unmatched \
        illegal_macros          [llength $illegal_macros] \
        unconnected_supplies    $unconnected_supplies] {
    set verdict [expr {$count == 0 ? "pass" : "FAIL"}]
    if {$count != 0} {
        set failed 1
    }
    set line [format "%-24s %6d  %s" $name $count $verdict]
    puts $report $line
    puts $line
}
close $report
if {$failed} {
    utl::error FLW 8 "The check after global placement failed, see $reports_dir/check_place.txt."
}
