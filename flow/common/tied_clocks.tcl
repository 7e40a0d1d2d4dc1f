# ======================================================================
# tied_clocks.tcl : spare flops' tied clocks in check_setup's report
# ======================================================================

# A spare flop's clock pin is held by its island's tie cell, so the timer
# lists it as an unclocked register. Such a pin is taken out of the
# report only when its net is driven by a TIEHI or TIELO output. The
# proc returns the remaining report and the number of pins taken out.
proc drop_tied_clocks {text} {
    set block [ord::get_db_block]
    set kept {}
    set dropped 0
    foreach line [split $text \n] {
        set word [string trim $line]
        if {[regexp {^(spare_i\d+_\w+)/CLK$} $word -> name]} {
            set inst [$block findInst $name]
            set driver ""
            if {$inst ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
                foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [[[$iterm getInst] getMaster] getName]
                    }
                }
            }
            if {[regexp {^TIE(HI|LO)} $driver]} {
                incr dropped
                continue
            }
        }
        lappend kept $line
    }
    # A heading whose pins were all taken out goes too.
    set text [join $kept \n]
    if {$dropped} {
        regsub -all {Warning: There (?:is|are) \d+ unclocked register/latch pins?\.\s*(\n\s*\n|$)} $text {\1} text
    }
    return [list $text $dropped]
}
