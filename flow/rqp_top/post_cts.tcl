# ======================================================================
# post_cts.tcl : SRAM and reset clocks, chain order, repair
# ======================================================================

# Hooks are sourced inside a procedure of the flow, so this file runs
# itself again at global level.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

source [file join [file dirname [file normalize [info script]]] layout.tcl]
source $flow_dir/modes.tcl
source $flow_dir/scan.tcl
source $::env(STAGE_HOOKS)
set_repair_cells

proc is_tree_cell {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Buffers of the tree below a net whose own loads include registers.
proc register_leaf_buffers {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![is_tree_cell [$iterm getInst]]} {
                continue
            }
            set inst [$iterm getInst]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$output getNet] getITerms] {
                    if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                        lappend leaves $inst
                        break
                    }
                }
                lappend pending [$output getNet]
            }
        }
    }
    return [lsort -unique $leaves]
}

# The net that drives a tree buffer, levels - 1 buffers further up.
proc tree_net_above {buffer levels} {
    set net [[$buffer findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# A new clock buffer stands beside the driver of the tree net that it
# taps, so that its long wire hangs on its own output and leaves the
# tree's arrivals as they were.
proc clock_buffer {name master net} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [[net_driver $net] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# ----------------------------------------------------------------------
# Free-running sinks on early leaves
# ----------------------------------------------------------------------
# The tree builder delays every register and gate outside the root gates
# to the partitions' insertion delay, through a chain of buffers that
# runs in every cycle, idle included. Those sinks are taken off the chain
# onto leaves of their own, FREE_TAP_LEVELS above the root gate
# FREE_TAP_GATE so that the root gates' own net takes no more load, and
# the chain that is left without loads is removed. Their paths into the later registers get
# hold buffers instead, on nets that are static while the block is idle.
# The sinks of TREE_SINKS stay on the chain.
proc tree_sink {name} {
    foreach pattern $::env(TREE_SINKS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc free_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[is_tree_cell $inst]} {
            lappend sinks {*}[free_sinks [[$inst findITerm Y] getNet]]
        } elseif {$master ne "rqp_part" && ![string match fakeram* $master] &&
                  ![regexp {^u_root_\w+\.u_icg$} $name] && ![tree_sink $name]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc tree_kinds {net} {
    set kinds {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            lappend kinds {*}[tree_kinds [[$inst findITerm Y] getNet]]
        } elseif {[regexp {^u_root_\w+\.u_icg$} [$inst getName]]} {
            lappend kinds root
        } elseif {[[$inst getMaster] getName] eq "rqp_part"} {
            lappend kinds partition
        }
    }
    return [lsort -unique $kinds]
}

proc dead_tree_cells {net} {
    set removed 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_tree_cell [$iterm getInst]]} {
            continue
        }
        set inst [$iterm getInst]
        set output [[$inst findITerm Y] getNet]
        incr removed [dead_tree_cells $output]
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    return $removed
}

set clock_net [[$block findBTerm clk] getNet]
set tap [[[$block findInst $::env(FREE_TAP_GATE)] findITerm CLK] getNet]
if {$::env(FREE_TAP_LEVELS) > 1} {
    set tap [tree_net_above [net_driver $tap] [expr {$::env(FREE_TAP_LEVELS) - 1}]]
}
set sinks [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
}}} [free_sinks $clock_net]]
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaf_index 0
for {set first 0} {$first < [llength $sinks]} {incr first $::env(FREE_LEAF_SINKS)} {
    set group [lrange $sinks $first [expr {$first + $::env(FREE_LEAF_SINKS) - 1}]]
    set x 0
    set y 0
    foreach iterm $group {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set name clkbuf_free_$leaf_index
    set leaf [odb::dbInst_create $block $leaf_master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$leaf findITerm A] connect $tap
    [$leaf findITerm Y] connect $output
    $leaf setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $leaf setPlacementStatus PLACED
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
    }
    incr leaf_index
}
utl::info FLW 55 "[llength $sinks] free-running sinks moved to $leaf_index leaves on [$tap getName], [dead_tree_cells $clock_net] tree cells removed."

# ----------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------
# Each SRAM gets a buffer of its own, driven from the tree SRAM_CLOCK_LEVELS
# above the leaf of free-running registers nearest its clock pin. Its
# clock then comes ahead of the registers that write it, by about the
# SRAM's hold time, so that its inputs need no hold buffers, and its
# reads gain as much. No clock gate may stand between, because the
# SRAM must see every edge.
set sram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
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

    set net [tree_net_above $best $::env(SRAM_CLOCK_LEVELS)]
    $pin connect [clock_buffer clkbuf_sram_$sram_index $sram_master $net]
    utl::info FLW 51 [format "%s clocked by clkbuf_sram_%d from %s, %d levels above %s" \
        [$inst getName] $sram_index [$net getName] $::env(SRAM_CLOCK_LEVELS) [$best getName]]
    incr sram_index
}

source $flow_dir/../common/spare_padding.tcl
detailed_placement

# ----------------------------------------------------------------------
# Propagated clocks in both modes
# ----------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which the constraints
# take from the built tree once the flag is set.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Free-running clock buffers sized by load
# ----------------------------------------------------------------------
# The buffers between the clock port and the root gates, partitions and
# ungated registers toggle in every workload, idle included. The tree
# builder sizes them for the whole tree below, so each one is taken down
# to the smallest buffer that drives its own load, and never up. The
# trunk that feeds both the partitions and the root gates keeps its size,
# because a slower edge at the partition pins delays every partition
# output, and the scan outputs then missed their budget by 10 ps.
set sizes [dict keys $free_clock_sizes]
set pending [list [[$block findBTerm clk] getNet]]
set resized 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        lappend pending $output
        if {[tree_kinds $output] eq {partition root}} {
            continue
        }
        set load [expr {[sta::Net_capacitance [sta::find_net [$output getName]] [sta::cmd_scene] max] * 1e15}]
        foreach {master limit} $free_clock_sizes {
            if {$load <= $limit} {
                break
            }
        }
        set present [lsearch $sizes [[$inst getMaster] getName]]
        if {$present < 0 || [lsearch $sizes $master] < $present} {
            replace_cell [$inst getName] $master
            incr resized
        }
    }
}
utl::info FLW 54 "$resized free-running clock buffers resized."
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Late branches behind early gates
# ----------------------------------------------------------------------
# The gates of LATE_GATES hang on the early leaves, so their registers
# launch about 100 ps ahead of the rest and every path from them took
# hold buffers. A chain of buffers on each gate's output brings its
# registers back to the mean arrival of the registers behind the root
# gates. The chain switches only while the gate is open, which is never
# in idle.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_tree_cell $inst]} {
            lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
            lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc mean_late_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        with_output_to_variable text {
            report_arrival -scene ss -digits 2 [get_pins $pin]
        }
        if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
            utl::error FLW 57 "No rising arrival of clk at $pin."
        }
        set sum [expr {$sum + $late}]
    }
    return [expr {$sum / [llength $iterms]}]
}

set root_sinks {}
foreach inst [$block getInsts] {
    if {[regexp {^u_root_\w+\.u_icg$} [$inst getName]]} {
        lappend root_sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    }
}
set target [mean_late_arrival $root_sinks]
set delay_master [[ord::get_db] findMaster $::env(LATE_GATE_BUFFER)]
foreach gate_name $::env(LATE_GATES) {
    set gate [$block findInst $gate_name]
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    set before [mean_late_arrival $sinks]
    set arrival $before
    set stages 0
    lassign [$gate getLocation] x y
    while {$stages < $::env(LATE_GATE_STAGES)} {
        set output [[$gate findITerm GCLK] getNet]
        set name [string map {. _} $gate_name]_delay_$stages
        set buffer [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        [$buffer findITerm A] connect $output
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set previous $arrival
        set arrival [mean_late_arrival $sinks]
        incr stages
        if {$arrival + ($arrival - $previous) / 2 >= $target} {
            break
        }
    }
    utl::info FLW 58 [format "%s: %d delay buffers, mean arrival at SS %.1f -> %.1f ps, root-gated registers %.1f ps." \
        $gate_name $stages $before $arrival $target]
}

# The input ports' handshake flops of TREE_SINKS end up on the chain ahead
# of the root-gated registers (382 against 434 ps at SS in one layout),
# which took as much from their input paths' setup (coef_valid missed by
# 9.6 ps). The flops of each leaf net are brought back to the same target
# by a chain of the same buffers.
proc ungated_clock {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_tree_cell $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [tree_sink [$inst getName]] &&
        [ungated_clock [$inst findITerm CLK]]} {
        set pin [$inst findITerm CLK]
        dict lappend groups [[$pin getNet] getName] $pin
    }
}
set group_index 0
dict for {net_name pins} $groups {
    set before [mean_late_arrival $pins]
    set arrival $before
    set stages 0
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    while {$stages < $::env(LATE_GATE_STAGES) && $arrival < $target} {
        set name port_flops_${group_index}_delay_$stages
        set buffer [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[lindex $pins 0] getNet]
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set previous $arrival
        set arrival [mean_late_arrival $pins]
        incr stages
        if {$arrival + ($arrival - $previous) / 2 >= $target} {
            break
        }
    }
    utl::info FLW 60 [format "%d handshake flops on %s: %d delay buffers, mean arrival at SS %.1f -> %.1f ps." \
        [llength $pins] $net_name $stages $before $arrival]
    incr group_index
}

# ----------------------------------------------------------------------
# Spare clock gates on the tree
# ----------------------------------------------------------------------
# They join after the free-running sinks have moved, so that no early
# leaf is stretched across the islands.
source $flow_dir/../common/spare_clocks.tcl

# ----------------------------------------------------------------------
# Chains in the order of the tree
# ----------------------------------------------------------------------
scan_order_by_tree $::env(SCAN_FIRST_PORT) $::env(SCAN_CHAINS) $::env(SCAN_CLOCKS) \
    $::env(SCAN_FIRST_STAGES) $::env(SCAN_LOCKUP_CELL) $results_dir/scan_chains.txt
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Repair in every scene
# ----------------------------------------------------------------------
# scan_en is a constant in both modes, so its net is buffered only when
# ports under case analysis are included.
case_port_repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_reports 4_cts
