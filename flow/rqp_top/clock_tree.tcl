# ======================================================================
# clock_tree.tcl : cells of the clk tree by branch and gate
# ======================================================================

# Prints one line for each tree cell and clock gate of clk, for
# clock_tree.py:
#   TREE name master parent_gate kinds
# parent_gate is the nearest clock gate above the cell, or "free", and
# kinds lists the sinks that the cell reaches before the next gate
# (root, gate, partition, sram, flop). Each gate's line gives its own
# parent and the sinks of the branch that it drives.

read_db $::env(TREE_DB)
set block [ord::get_db_block]

proc tree_cell {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Kinds of the sinks below a net, up to the next clock gate, and the
# tree cells on the way with the gate above them.
proc walk {net parent} {
    global kinds_of parent_of gates
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[clock_gate $inst]} {
            set name [$inst getName]
            set parent_of($name) $parent
            lappend gates $name
            lappend found [expr {[regexp {^u_root_} $name] ? "root" : "gate"}]
            set below [output_net $inst]
            set kinds_of($name) [expr {$below eq "NULL" ? {} : [walk $below $name]}]
        } elseif {[tree_cell $inst]} {
            set below [output_net $inst]
            set kinds [expr {$below eq "NULL" ? {} : [walk $below $parent]}]
            set kinds_of([$inst getName]) $kinds
            set parent_of([$inst getName]) $parent
            lappend found {*}$kinds
        } elseif {$master eq "rqp_part"} {
            lappend found partition
        } elseif {[string match fakeram* $master]} {
            lappend found sram
        } else {
            lappend found flop
        }
    }
    return [lsort -unique $found]
}

set gates {}
walk [[$block findBTerm clk] getNet] free
foreach name [lsort [array names kinds_of]] {
    set master [[[$block findInst $name] getMaster] getName]
    puts "TREE $name $master $parent_of($name) [join $kinds_of($name) ,]"
}
