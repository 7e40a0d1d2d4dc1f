# ======================================================================
# cts_post.tcl : SRAM clocks, both modes, repair at every scene
# ======================================================================

source $::env(PART_SCRIPTS)/reports.tcl

# ----------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, driven by the
# parent of the nearest leaf net of the free-running tree, so that it
# sits at the leaves' depth. Hung on a leaf net itself, the pin's 25 fF
# slowed the clock edges of the registers on that net past the limit.
# Clock gates are not passed, because an SRAM must see every edge.
proc tree_leaf_nets {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set to_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {[string match SDFH* [$master getName]]} {
                set to_register 1
            }
        }
        if {$to_register} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach entry $::sram_clocks {
    lassign $entry inst root_name
    set pin [$inst findITerm clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set best {}
    set best_distance 1e12
    foreach net [tree_leaf_nets [$block findNet $root_name]] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    set leaf_buffer [net_driver $best]
    set parent {}
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
    }
    $pin connect $parent

    # beside the pin, outside the halo, on the side that faces logic
    set macro_box [$inst getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {$pin_x / double($dbu) - 2.5}]
    } else {
        set x [expr {$pin_x / double($dbu) + 2.5}]
    }
    set y [expr {$pin_y / double($dbu)}]
    set buffer_name [string map {. _} [$inst getName]]_clkbuf
    set buffer [insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) \
        -load_pins [get_pins [$inst getName]/clk] -location [list $x $y] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net]
    set_dont_touch $buffer
    puts [format "cts: %s clock from %s through %s, leaf driver %.1f um away" [$inst getName] \
        [$parent getName] [get_full_name $buffer] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------
# Fast output registers early on their branch
# ----------------------------------------------------------------------
# The tree builder puts each fast output register at the leaves' depth,
# about 60 ps behind its clock gate's output. Each one is taken up its
# branch by the buffers that PORT_CLOCK_LEVELS gives it, and never past
# the gate that it stands behind, so that it keeps its gating and its
# output leaves the partition sooner. The levels are bounded by sign-off's
# limit of 5% of the period (41.7 ps) between a port register and the
# mean arrival: two levels took quant_valid 42.0 ps ahead of it.
source $::env(PART_SCRIPTS)/port_registers.tcl

foreach entry [port_registers $block] {
    lassign $entry port register path
    set pin [$register findITerm CLK]
    set net [$pin getNet]
    set levels 0
    while {$levels < [dict get $::env(PORT_CLOCK_LEVELS) $port]} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        incr levels
    }
    $pin disconnect
    $pin connect $net

    # The register stands at its pin, far from the branch, so a buffer
    # beside the branch's driver carries the clock there with a sharp edge.
    lassign [[net_driver $net] getLocation] x y
    set name portclk_$port
    insert_buffer -buffer_cell $::env(PORT_CLOCK_BUFFER) -load_pins [get_pins [$register getName]/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    puts [format "ports: %s register %s clocked from %s, %d levels up" $port [$register getName] \
        [$net getName] $levels]
}

source $::env(PART_SCRIPTS)/../common/spare_padding.tcl
detailed_placement

# ----------------------------------------------------------------------
# Propagated clocks, repair at every scene
# ----------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which the constraints
# take from the built tree once the flag is set.
set ::clock_tree_built 1
source $::env(PART_SCRIPTS)/modes.tcl
estimate_parasitics -placement

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Buffers from timing repair can leave slews that the extraction at
# sign-off reads up to a tenth higher, so limits are repaired again with
# a margin.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement
stage_reports $::env(REPORTS_DIR)/4_cts
