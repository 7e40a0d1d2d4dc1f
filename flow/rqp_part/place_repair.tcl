# ======================================================================
# place_repair.tcl : setup repair on placement estimates
# ======================================================================

source $::env(PART_SCRIPTS)/port_registers.tcl

# ----------------------------------------------------------------------
# Fast output registers at their pins
# ----------------------------------------------------------------------
# The top takes these outputs into logic of its own without a register,
# so each register and its buffers go next to the pin, just inside the
# core, and detailed placement makes room for them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set inset [expr {int($::env(PORT_REGISTER_INSET) * $dbu)}]
foreach entry [port_registers $block] {
    lassign $entry port register path
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    foreach inst $path {
        $inst setLocation $x $y
    }
    puts [format "ports: %s from %s, %d cells placed at %.2f %.2f" $port [$register getName] \
        [llength $path] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

estimate_parasitics -placement
repair_timing_helper -setup
