# ======================================================================
# port_registers.tcl : fast output registers at their pins
# ======================================================================

# The registers behind FAST_OUTPUT_PORTS, found from each port through
# the buffers and inverters that repair put on its net
proc port_register_path {block port} {
    set net [[$block findBTerm $port] getNet]
    set path {}
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        lappend path $driver
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $path
}

proc port_registers {block} {
    set registers {}
    foreach port $::env(FAST_OUTPUT_PORTS) {
        set path [port_register_path $block $port]
        set register [lindex $path end]
        if {$register eq "" || ![string match SDFH* [[$register getMaster] getName]]} {
            utl::error FLW 70 "No register drives $port."
        }
        lappend registers [list $port $register $path]
    }
    return $registers
}
