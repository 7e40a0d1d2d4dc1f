# ======================================================================
# scan.tcl : scan flops and own chains of the top
# ======================================================================
# The kit's SDFHx has QN only, as the DFFHQNx that it replaces, so the
# shift path from SI to QN inverts at every stage.

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
        $iterm connect $net
    }
    return $net
}

# Tie cells, and the buffers behind them, that drive nothing after an
# edit are removed with their nets. Spare cells stay.
proc scan_drop_idle_ties {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || [string match spare_i* [$inst getName]]} {
                continue
            }
            set outputs {}
            set idle 1
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    lappend outputs $iterm
                    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        set idle 0
                    }
                }
            }
            if {!$idle} {
                continue
            }
            foreach iterm $outputs {
                set net [$iterm getNet]
                $iterm disconnect
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

# ----------------------------------------------------------------------
# Flop swap, after the floorplan
# ----------------------------------------------------------------------
# Each DFFHQNx becomes the SDFHx of the same drive and threshold under
# the same name. SE of every scan flop and clock gate goes to scan_en.
# The gates that synthesis inferred have SE tied low, and would stop
# the clock of their flops while shifting.
proc scan_swap_flops {} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [scan_port_net scan_en]

    set flops 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        if {$status ne "NONE"} {
            $scan setLocation $x $y
            $scan setPlacementStatus $status
        }
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr flops
    }

    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm SE]
        if {[$iterm getNet] eq $enable} {
            continue
        }
        $iterm disconnect
        $iterm connect $enable
        incr gates
    }
    scan_drop_idle_ties
    utl::info FLW 40 "$flops flops swapped for scan flops, $gates more clock gates on scan_en."
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------
# A loop through a group of flops runs east along the lower half and
# back west along the upper half, so that both ends lie at the west.
proc scan_loop {entries} {
    set middle [expr {[llength $entries] / 2}]
    set out  [lsort -integer -increasing -index 1 [lrange $entries 0 [expr {$middle - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $entries $middle end]]
    return [lmap entry [concat $out $back] {lindex $entry 0}]
}

proc scan_entries {flops} {
    set entries {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend entries [list $inst $x $y]
    }
    return [lsort -integer -index 2 $entries]
}

# The second stage of a synchronizer follows its first stage in the
# chain, so no chain ends on a first stage and the first stage feeds
# only its own second stage while shifting is off.
proc scan_keep_synchronizers {order first_stage_patterns} {
    set by_stem {}
    foreach inst $order {
        dict set by_stem [lindex [split [$inst getName] \$] 0] $inst
    }
    set pairs {}
    foreach inst $order {
        set stem [lindex [split [$inst getName] \$] 0]
        foreach {pattern first second} $first_stage_patterns {
            if {![string match $pattern $stem]} {
                continue
            }
            set partner_stem [string map [list $first $second] $stem]
            if {[dict exists $by_stem $partner_stem]} {
                dict set pairs $inst [dict get $by_stem $partner_stem]
            }
        }
    }
    set followers [dict values $pairs]
    set result {}
    foreach inst $order {
        if {$inst in $followers} {
            continue
        }
        lappend result $inst
        if {[dict exists $pairs $inst]} {
            lappend result [dict get $pairs $inst]
        }
    }
    return $result
}

proc scan_first_stage {inst first_stage_patterns} {
    set stem [lindex [split [$inst getName] \$] 0]
    foreach {pattern first second} $first_stage_patterns {
        if {[string match $pattern $stem]} {
            return 1
        }
    }
    return 0
}

# A chain must not end on a synchronizer's first stage, nor on a spare
# flop, which has no reset and a tied D and would leave scan_out unknown
# after reset. The last flop that may end a chain and follows no first
# stage is moved to the end.
proc scan_may_end {inst first_stage_patterns} {
    return [expr {![string match spare_i* [$inst getName]] && ![scan_first_stage $inst $first_stage_patterns]}]
}

proc scan_settle_end {order first_stage_patterns} {
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        set inst [lindex $order $index]
        set before [lindex $order [expr {$index - 1}]]
        if {$inst eq "lockup" || ![scan_may_end $inst $first_stage_patterns]} {
            continue
        }
        if {$before ne "lockup" && [scan_first_stage $before $first_stage_patterns]} {
            continue
        }
        return [concat [lreplace $order $index $index] [list $inst]]
    }
    utl::error FLW 44 "No flop may end the chain that starts at [[lindex $order 0] getName]."
}

# ----------------------------------------------------------------------
# Lockup latch
# ----------------------------------------------------------------------
# A latch that is open while the clock of the flop before it is low
# holds the shifted bit for half a period, so the next clock domain
# captures it whatever the skew between the two trees.
proc scan_lockup {after name master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set latch  [odb::dbInst_create $block $master $name]
    lassign [$after getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
    [$latch findITerm D] connect [scan_output_net $after]
    set net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $net
    return $latch
}

# ----------------------------------------------------------------------
# Chain plans
# ----------------------------------------------------------------------
# The scan flops of each clock of the list, which must cover them all.
# Spare flops belong to the first clock, whose tree their island's gate
# joins once it is built (spare_clocks.tcl).
proc scan_domains {clocks} {
    set block [ord::get_db_block]
    set domains {}
    set assigned {}
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_i*_dff_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend spares $inst
            dict set assigned $inst 1
        }
    }
    foreach clock $clocks {
        set members [expr {$clock eq [lindex $clocks 0] ? $spares : {}}]
        foreach cell [all_registers -clock $clock -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $assigned $inst]} {
                lappend members $inst
                dict set assigned $inst 1
            }
        }
        dict set domains $clock $members
    }
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $assigned $inst]} {
            utl::error FLW 41 "Scan flop [$inst getName] has no clock of the list $clocks."
        }
    }
    return $domains
}

# Chains of equal length cut from the ordered flops of the first clock.
# The flops of every other clock, each in its own order, sit in the
# middle of the last chain between lockup latches, so that each scan
# port meets a flop of the first clock, against which the ports are
# timed. Each cut piece goes through the command prefix arrange.
proc scan_plan {main guests_by_clock chains first_stage_patterns arrange} {
    set guests 0
    dict for {clock flops} $guests_by_clock {
        incr guests [llength $flops]
    }
    set length [expr {([llength $main] + $guests + $chains - 1) / $chains}]
    if {$length <= $guests} {
        utl::error FLW 42 "Chains of $length flops leave no room around $guests flops of other clocks."
    }

    set orders {}
    for {set chain 0} {$chain < $chains - 1} {incr chain} {
        set piece [lrange $main [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        lappend orders [scan_settle_end \
            [scan_keep_synchronizers [{*}$arrange $piece] $first_stage_patterns] $first_stage_patterns]
    }

    # The last chain leaves its first clock for each other clock and
    # returns, with a lockup latch at every change.
    set order [scan_keep_synchronizers \
        [{*}$arrange [lrange $main [expr {($chains - 1) * $length}] end]] $first_stage_patterns]
    # The first latch takes its clock from the flop before it, so that
    # flop must not be a spare flop, whose clock stops outside shift.
    set middle [expr {[llength $order] / 2}]
    while {![scan_may_end [lindex $order [expr {$middle - 1}]] $first_stage_patterns]} {
        incr middle
    }
    set last [lrange $order 0 [expr {$middle - 1}]]
    dict for {clock flops} $guests_by_clock {
        lappend last lockup {*}[scan_keep_synchronizers $flops $first_stage_patterns] lockup
    }
    lappend last {*}[lrange $order $middle end]
    lappend orders [scan_settle_end $last $first_stage_patterns]
    return $orders
}

# ----------------------------------------------------------------------
# Chain wiring
# ----------------------------------------------------------------------
# The net that feeds a chain: the scan_in port, or the buffer behind it.
proc scan_chain_source {port_name} {
    set net [scan_port_net $port_name]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Each order becomes the chain from scan_in to scan_out of its port,
# with a lockup latch made in place of every word lockup. Latches of an
# earlier wiring are removed first.
proc scan_wire_chains {orders first_port lockup_cell report_file} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $lockup_cell]
    foreach inst [$block getInsts] {
        if {[string match scan_lockup_* [$inst getName]]} {
            set q [[$inst findITerm Q] getNet]
            odb::dbInst_destroy $inst
            if {$q ne "NULL"} {
                odb::dbNet_destroy $q
            }
        }
    }

    set report [open $report_file w]
    puts $report [format "%-6s %6s %8s  %s" port flops lockups last]
    set port_index $first_port
    set lockups 0
    foreach order $orders {
        set source [scan_chain_source "scan_in\[$port_index\]"]
        set flops 0
        set latches 0
        set previous NULL
        foreach inst $order {
            if {$inst eq "lockup"} {
                set latch [scan_lockup $previous scan_lockup_$lockups $lockup_cell]
                set source [[$latch findITerm Q] getNet]
                incr lockups
                incr latches
                continue
            }
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $source
            set source [scan_output_net $inst]
            set previous $inst
            incr flops
        }

        # The tie from synthesis is cut off and removed. A port buffer
        # in front of the port stays and takes the chain's end.
        set port [$block findBTerm "scan_out\[$port_index\]"]
        set port_net [$port getNet]
        set port_buffer NULL
        if {$port_net ne "NULL"} {
            foreach iterm [$port_net getITerms] {
                if {[$iterm isOutputSignal] &&
                    [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set port_buffer [$iterm getInst]
                }
            }
        }
        if {$port_buffer ne "NULL"} {
            set input [$port_buffer findITerm A]
            $input disconnect
            $input connect $source
        } else {
            if {$port_net ne "NULL"} {
                foreach iterm [$port_net getITerms] {
                    $iterm disconnect
                }
                $port disconnect
                odb::dbNet_destroy $port_net
            }
            $port connect $source
        }

        puts $report [format "%-6d %6d %8d  %s" $port_index $flops $latches [$previous getName]]
        incr port_index
    }
    close $report
    scan_drop_idle_ties
}

# ----------------------------------------------------------------------
# Chain stitching by location, after global placement
# ----------------------------------------------------------------------
# Flops of the first clock are cut into stripes from south to north,
# one chain each, and each stripe runs as a loop.
proc scan_stitch_chains {first_port chains clocks first_stage_patterns lockup_cell report_file} {
    set domains [scan_domains $clocks]
    set main [scan_entries [dict get $domains [lindex $clocks 0]]]
    set guests {}
    foreach clock [lrange $clocks 1 end] {
        dict set guests $clock [scan_loop [scan_entries [dict get $domains $clock]]]
    }
    set orders [scan_plan $main $guests $chains $first_stage_patterns scan_loop]
    scan_wire_chains $orders $first_port $lockup_cell $report_file
}

# ----------------------------------------------------------------------
# Chain order by the clock tree, after the tree is built
# ----------------------------------------------------------------------
# Flops follow one another as the tree reaches them, depth first, so
# that neighbours in a chain share their clock path as far down as the
# tree allows. Their skew is then that of one leaf or of siblings, well
# under the clock to output time of the flop, and the shift paths need
# no hold buffers. Children are taken from west to east and from south
# to north by turns of depth.
proc scan_clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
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
        set path [linsert $path 0 $driver]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $path
}

proc scan_tree_order {flops} {
    set tree [dict create]
    foreach inst $flops {
        dict set tree {*}[scan_clock_path $inst] $inst {}
    }
    return [scan_walk $tree 0]
}

proc scan_walk {tree depth} {
    set children {}
    dict for {node below} $tree {
        lassign [$node getLocation] x y
        lappend children [list $node $below [expr {$depth % 2 ? $y : $x}]]
    }
    set order {}
    foreach child [lsort -integer -index 2 $children] {
        lassign $child node below
        if {[dict size $below] == 0} {
            lappend order $node
        } else {
            lappend order {*}[scan_walk $below [expr {$depth + 1}]]
        }
    }
    return $order
}

proc scan_keep_order {flops} {
    return $flops
}

# The flops on the early leaves of free-running sinks see the clock about
# 100 ps before the rest. A chain that begins or ends on one would give a
# scan port a register far from the mean arrival, so they go together
# into the middle of the first chain.
proc scan_early_middle {order chains guests} {
    set early {}
    set rest {}
    foreach inst $order {
        set path [lmap cell [scan_clock_path $inst] {$cell getName}]
        if {[lsearch -glob $path clkbuf_free_*] >= 0} {
            lappend early $inst
        } else {
            lappend rest $inst
        }
    }
    set length [expr {([llength $order] + $guests + $chains - 1) / $chains}]
    if {[llength $early] + 2 > $length} {
        utl::error FLW 43 "[llength $early] flops on early leaves do not fit inside a chain of $length."
    }
    set at [expr {($length - [llength $early]) / 2}]
    return [concat [lrange $rest 0 [expr {$at - 1}]] $early [lrange $rest $at end]]
}

proc scan_order_by_tree {first_port chains clocks first_stage_patterns lockup_cell report_file} {
    set domains [scan_domains $clocks]
    set guests 0
    foreach clock [lrange $clocks 1 end] {
        incr guests [llength [dict get $domains $clock]]
    }
    set main [scan_early_middle [scan_tree_order [dict get $domains [lindex $clocks 0]]] $chains $guests]
    set guests {}
    foreach clock [lrange $clocks 1 end] {
        dict set guests $clock [scan_tree_order [dict get $domains $clock]]
    }
    set orders [scan_plan $main $guests $chains $first_stage_patterns scan_keep_order]
    scan_wire_chains $orders $first_port $lockup_cell $report_file
}
