# ======================================================================
# check_global.tcl : gate on the globally placed partition
# ======================================================================
# Fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply.

set faults {}

# ----------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------
# Every object query of the SDC is watched while it is read, and a query
# that returns nothing is a fault.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query watched_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [watched_QUERY {*}$args]
        if {![llength $found]} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
set read_failed [catch {read_sdc $::env(FUNC_SDC)} message]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename watched_$query $query
}
if {$read_failed} { lappend faults "constraints: $message" }
foreach entry $::unmatched { lappend faults "constraint matches nothing: $entry" }

# ----------------------------------------------------------------------
# Unconstrained endpoints, inputs and outputs, unclocked registers
# ----------------------------------------------------------------------
estimate_parasitics -placement
with_output_to_variable text { check_setup -verbose }
source $::env(PART_SCRIPTS)/../common/tied_clocks.tcl
lassign [drop_tied_clocks $text] text tied
foreach line [split $text \n] {
    if {[string trim $line] ne ""} { lappend faults "timing: [string trim $line]" }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend faults "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "supply $net: $message"
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} {
    error "check: [llength $faults] faults"
}
puts "check: clean"
