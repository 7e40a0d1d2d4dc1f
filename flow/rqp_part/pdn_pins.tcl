# ======================================================================
# pdn_pins.tcl : supply pins on the M6 straps alone
# ======================================================================

# The rails run to the die edge, where the grid generator also makes
# M1 and M2 pins of them. Only the M6 straps are kept as supply pins,
# because the top lands on M6 alone.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} { odb::dbBox_destroy $box }
            }
        }
    }
}

set straps [dict create VDD 0 VSS 0]
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} { dict incr straps $net }
        }
    }
}
puts "pdn: M6 straps VDD [dict get $straps VDD], VSS [dict get $straps VSS]"
