# ======================================================================
# cts.tcl : clock trees of the top, SRAM clocks, repair
# ======================================================================

set flow_dir    [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/scenes.tcl
source $::env(STAGE_HOOKS)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

read_corner_libraries
read_db $::env(PLACE_DB)
read_modes
set_layout_rules

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------
# Every switching port meets a buffer of its own again, since the repair
# after placement may take them out, and the later repairs keep them.
set_opt_config -keep_port_buffers 1
buffer_ports -buffer_cell $::env(PORT_BUFFER)
detailed_placement

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------
# The tree builder would put the SRAMs on a tree of their own, well
# ahead of the registers that they talk to. Their clock pins are taken
# off before the tree is built and hung on its leaves afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend srams [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
}

# ----------------------------------------------------------------------
# Trees of clk and pclk
# ----------------------------------------------------------------------
# Each partition's clock pin carries the insertion delay of its own tree
# in its timing view, and the builder delays the top's registers by as
# much.
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf  $::env(CTS_ROOT_BUFFER) \
    -buf_list  $::env(CTS_BUFFERS) \
    -max_skew  $::env(CTS_MAX_SKEW) \
    -apply_ndr $::env(CTS_NDR)

# ----------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside the leaf buffer of the
# free-running register tree that lies nearest its clock pin, driven
# from the same net. Its clock then arrives with the registers' and adds
# no load to their leaf. No clock gate may stand between, because the
# SRAM must see every edge.
proc register_leaf_buffers {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                set reaches_register 0
                foreach load [[$output getNet] getITerms] {
                    if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                        set reaches_register 1
                    }
                }
                if {$reaches_register} {
                    lappend leaves $inst
                }
                lappend pending [$output getNet]
            }
        }
    }
    return $leaves
}

set sram_index 0
foreach entry $srams {
    lassign $entry inst root_name
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best NULL
    set best_distance 1e12
    foreach leaf [register_leaf_buffers [$block findNet $root_name]] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 50 "No register leaf of $root_name for [$inst getName]."
    }

    set name    clkbuf_sram_$sram_index
    set buffer  [odb::dbInst_create $block [$best getMaster] $name]
    set input   [[$best findITerm A] getNet]
    set output  [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr sram_index
    utl::info FLW 51 [format "%s clocked by %s beside %s, %.1f um away" \
        [$inst getName] $name [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# ----------------------------------------------------------------------
# Early clock of the core reset synchronizer
# ----------------------------------------------------------------------
# rst_n has an input delay from the mean clock arrival and a maximum
# delay of one core period that ignores clock latency, while shift mode
# checks its hold against the same mean. The tree clocks the top's
# registers with the partitions' insertion delay, well after the mean,
# where no delay of the port path meets both checks. Both stages of the
# synchronizer therefore take their clock from a buffer of their own,
# EARLY_CLOCK_LEVELS above the leaf of one of them. The reset is
# asynchronous at the pin, so only the hold repair behind the second
# stage pays for the earlier edge.
set early_flops {}
foreach inst [$block getInsts] {
    if {[string match $::env(EARLY_CLOCK_FLOPS) [$inst getName]]} {
        lappend early_flops $inst
    }
}
if {[llength $early_flops]} {
    set first [lindex $early_flops 0]
    set net [[$first findITerm CLK] getNet]
    set leaf NULL
    for {set level 0} {$level < $::env(EARLY_CLOCK_LEVELS)} {incr level} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        if {$leaf eq "NULL"} {
            set leaf $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$leaf eq "NULL"} {
        utl::error FLW 52 "No tree buffer drives [$first getName]."
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_early_0]
    set output [odb::dbNet_create $block clkbuf_early_0_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach flop $early_flops {
        set pin [$flop findITerm CLK]
        $pin disconnect
        $pin connect $output
    }
    lassign [$first getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 53 "[llength $early_flops] synchronizer flops clocked by clkbuf_early_0 from [$net getName]."
    detailed_placement
}

# ----------------------------------------------------------------------
# Propagated clocks and repair in every scene
# ----------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which the constraints
# take from the built tree once the flag is set.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# scan_en is a constant in both modes, so its net is buffered only when
# ports under case analysis are included.
case_port_repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------
estimate_parasitics -placement
stage_reports $results_dir

write_db  $results_dir/rqp_top.odb
write_def $results_dir/rqp_top.def
