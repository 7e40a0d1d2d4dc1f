# ======================================================================
# spare_clocks.tcl : spare clock gates hung on the built tree
# ======================================================================

# Each island's clock gate takes its CLK from the leaf net of the clk tree
# nearest to it that drives scan flops, and leaves its tie net. Hung on
# clk before the tree was built, the 19 gates of the partition reshaped
# its upper levels, and the MAC lanes missed setup at SS by up to 17 ps.
# At the top the gates went onto one early leaf with the free-running
# sinks, whose wire then crossed the islands and broke the clock slew
# limit. A leaf takes one more gate pin and keeps the tree as built.

# A proc keeps its names out of the hook that sources it.
proc hang_spare_clocks {port} {
    set block [ord::get_db_block]

    # Leaves of the port's tree, through buffers and clock gates
    set leaves {}
    set pending [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net] || [string match spare_i* [$net getName]]} {
            continue
        }
        dict set seen $net 1
        set to_flop 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set to_flop 1
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "NULL" && $to_flop} {
            lappend leaves [list $net {*}[$driver getLocation]]
        }
    }

    set hung 0
    foreach gate [$block getInsts] {
        if {![string match spare_i*_icg_* [$gate getName]]} {
            continue
        }
        set clock [$gate findITerm CLK]
        set old [$clock getNet]
        if {$old ne "NULL" && ![string match spare_i*_zero [$old getName]]} {
            continue
        }
        lassign [$gate getLocation] x y
        set best {}
        set best_distance 1e30
        foreach leaf $leaves {
            lassign $leaf net lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 93 "No leaf of the clock tree for [$gate getName]."
        }
        # The tie net is dont_touch, which a disconnect must lift for a moment.
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            $clock disconnect
            $old setDoNotTouch 1
        }
        $clock connect $best
        incr hung
    }
    utl::info FLW 94 "$hung spare clock gates hung on the nearest leaves of the clock tree."
}
hang_spare_clocks clk
