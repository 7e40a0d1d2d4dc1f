# ======================================================================
# tied_clocks.tcl : spare flops' held clocks in check_setup's report
# ======================================================================

# A spare flop is clocked by its island's clock gate, whose ENA and SE
# are both on scan_en, so the clock stops in the functional mode and the
# timer lists the flop as an unclocked register. Its SI, and the SI that
# its QN drives, then show as unconstrained endpoints, which the shift
# mode times. Such pins are taken out of the report only when the gate's
# ENA shares the net of its SE or is tied low, or when the clock pin is
# tied itself. The proc returns the remaining report and the number of
# pins taken out.
proc tied_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc spare_clock_held {inst} {
    if {$inst eq "NULL" || ![string match spare_i* [$inst getName]]} {
        return 0
    }
    set driver [tied_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq ""} {
        return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master]} {
        return 1
    }
    if {[string match ICG* $master] && [string match spare_i* [$driver getName]]} {
        set enable [[$driver findITerm ENA] getNet]
        if {$enable ne "NULL" && $enable eq [[$driver findITerm SE] getNet]} {
            return 1
        }
        set tie [tied_driver $enable]
        return [expr {$tie ne "" && [string match TIELO* [[$tie getMaster] getName]]}]
    }
    return 0
}

# The flop whose QN reaches a scan input, through buffers
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [tied_driver $net]
        if {$driver eq ""} {
            return NULL
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return $driver
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

proc drop_tied_clocks {text} {
    set block [ord::get_db_block]
    set kept {}
    set dropped 0
    foreach line [split $text \n] {
        set word [string trim $line]
        if {[regexp {^(spare_i\d+_\w+)/CLK$} $word -> name] && [spare_clock_held [$block findInst $name]]} {
            incr dropped
            continue
        }
        if {[regexp {^(.+)/SI$} $word -> name]} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            }
            if {$inst ne "NULL" && ([spare_clock_held $inst] ||
                                    [spare_clock_held [scan_source [$inst findITerm SI]]])} {
                incr dropped
                continue
            }
        }
        lappend kept $line
    }

    # A heading whose pins were all taken out goes too.
    set text [join $kept \n]
    if {$dropped} {
        foreach heading {{unclocked register/latch pins?} {unconstrained endpoints?}} {
            regsub -all "Warning: There (?:is|are) \\d+ $heading\\.\\s*(?=Warning|$)" $text {} text
        }
    }
    return [list $text $dropped]
}
