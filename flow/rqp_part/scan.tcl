# ======================================================================
# scan.tcl : scan flop swap and chain stitching
# ======================================================================
# The kit's scan flop SDFHx has QN only, like the DFFHQNx it replaces,
# so the shift path SI to QN inverts at every stage. A chain of n flops
# delivers scan_in inverted n times at scan_out, and the pattern tools
# must account for it.

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_qn]
        $iterm connect $net
    }
    return $net
}

# Tie cells and the port buffers behind them that drive nothing after
# an edit are removed, with their nets. Spare cells stay.
proc scan_drop_idle_ties {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
            if {[string match spare_i* [$inst getName]]} continue
            set idle 1
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set idle 0 }
            }
            if {!$idle} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net ne "NULL"} { $iterm disconnect; odb::dbNet_destroy $net }
            }
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

# ----------------------------------------------------------------------
# Flop swap, after the floorplan
# ----------------------------------------------------------------------
# Each DFFHQNx is replaced by the SDFHx of the same drive and threshold,
# under the same name. SE of the scan flops and of every clock gate is
# taken to scan_en, and SI stays open until the chains are stitched.
proc scan_swap_flops {} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [scan_port_net $block scan_en]
    set count  0

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
        set name [$inst getName]
        set pins {}
        foreach pin {D CLK QN} { dict set pins $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        dict for {pin net} $pins {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        incr count
    }

    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm SE]
        if {[$iterm getNet] eq $enable} continue
        $iterm disconnect
        $iterm connect $enable
        incr gates
    }
    scan_drop_idle_ties $block
    puts "scan: $count flops swapped for scan flops, $gates clock gates taken to scan_en"
}

# ----------------------------------------------------------------------
# Chain stitching, after global placement
# ----------------------------------------------------------------------
# The scan flops, spare flops included, are cut into horizontal stripes
# of equal count, one chain each, north to south. A chain runs west
# along the upper half of its stripe and back east along the lower
# half, so both of its ends lie near the scan pins on the east edge.
# The last flop is the easternmost of the lower half that matches none
# of the patterns not_last.
proc scan_stitch_chains {chains not_last} {
    set block [ord::get_db_block]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -decreasing -index 2 $flops]
    set total [llength $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first  [expr {$chain * $total / $chains}]
        set last   [expr {($chain + 1) * $total / $chains - 1}]
        set stripe [lrange $flops $first $last]
        set middle [expr {[llength $stripe] / 2}]
        set west   [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
        set east   [lsort -integer -increasing -index 1 [lrange $stripe $middle end]]
        set order  [lmap entry [concat $west $east] { lindex $entry 0 }]

        # Synchronizer first stages and spare flops kept off the end
        # A spare flop has no reset and a tied D, so it would leave
        # scan_out unknown after reset.
        for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
            set name [[lindex $order $index] getName]
            set excluded 0
            foreach pattern $not_last {
                if {[string match $pattern $name]} { set excluded 1 }
            }
            if {!$excluded} break
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        set source [scan_port_net $block "scan_in\[$chain\]"]
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $source
            set source [scan_output_net $block $inst]
        }

        set port [$block findBTerm "scan_out\[$chain\]"]
        if {[$port getNet] ne "NULL"} { $port disconnect }
        $port connect $source
        puts "scan: chain $chain has [llength $order] flops, ends at [[lindex $order end] getName]"
    }
    scan_drop_idle_ties $block
}
