# ======================================================================
# spares.tcl : spare-cell islands after global placement
# ======================================================================

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------
# SPARE_ISLANDS islands of the mix below are created, each at the centre
# of one cluster of the placed logic cells, so that every island lies
# among the cells that it can serve. Every input is tied low or high by
# the island's own tie cells and every output is left open, except for
# the island's flops and clock gate, which shift in the chains (below).
set spare_islands $::env(SPARE_ISLANDS)
set spare_mix {
    inv    INVx2_ASAP7_75t_L    2 zero
    buf    BUFx2_ASAP7_75t_L    1 zero
    nand2  NAND2x1_ASAP7_75t_L  2 one
    nor2   NOR2x1_ASAP7_75t_L   2 zero
    aoi22  AOI22x1_ASAP7_75t_L  1 one
    oai22  OAI22x1_ASAP7_75t_L  1 zero
    xor2   XOR2x1_ASAP7_75t_L   1 zero
    dff    SDFHx1_ASAP7_75t_L   2 zero
    icg    ICGx1_ASAP7_75t_L    1 zero
}
set spare_padding $::env(SPARE_PADDING)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set clock_net NULL
if {$::env(SPARE_CLOCK) ne ""} {
    set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
}

# ----------------------------------------------------------------------
# Logic cells
# ----------------------------------------------------------------------
set points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend points [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
set count [llength $points]

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
if {$count < $spare_islands} {
    utl::error FLW 90 "Only $count logic cells for $spare_islands spare islands."
}

# ----------------------------------------------------------------------
# Island centres
# ----------------------------------------------------------------------
# Plain k-means on the cell centres, started from cells spread evenly
# through the list sorted by position, so that a run repeats exactly.
set sorted [lsort -integer -index 0 [lsort -integer -index 1 $points]]
set centres {}
for {set index 0} {$index < $spare_islands} {incr index} {
    lappend centres [lindex $sorted [expr {int(($index + 0.5) * $count / $spare_islands)}]]
}
for {set round 0} {$round < 30} {incr round} {
    set sum_x [lrepeat $spare_islands 0.0]
    set sum_y [lrepeat $spare_islands 0.0]
    set members [lrepeat $spare_islands 0]
    foreach point $points {
        lassign $point x y
        set best 0
        set best_distance 1e30
        set index 0
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        lset sum_x $best [expr {[lindex $sum_x $best] + $x}]
        lset sum_y $best [expr {[lindex $sum_y $best] + $y}]
        lset members $best [expr {[lindex $members $best] + 1}]
    }
    set moved 0
    set updated {}
    for {set index 0} {$index < $spare_islands} {incr index} {
        set size [lindex $members $index]
        if {$size == 0} {
            lappend updated [lindex $centres $index]
            continue
        }
        set centre [list [expr {int([lindex $sum_x $index] / $size)}] [expr {int([lindex $sum_y $index] / $size)}]]
        if {$centre ne [lindex $centres $index]} {
            set moved 1
        }
        lappend updated $centre
    }
    set centres $updated
    if {!$moved} {
        break
    }
}

# ----------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------
# Each island is two rows of cells centred on its point. Detailed
# placement then legalizes them beside the logic around it.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spares {}
set ties {}
set island 0
foreach centre $centres {
    lassign $centre cx cy
    set tag [format spare_i%02d $island]
    set nets {}
    foreach {level cell output} {one TIEHIx1_ASAP7_75t_L H zero TIELOx1_ASAP7_75t_L L} {
        set tie [odb::dbInst_create $block [$db findMaster $cell] ${tag}_tie[expr {$level eq "one" ? "hi" : "lo"}]]
        set net [odb::dbNet_create $block ${tag}_$level]
        [$tie findITerm $output] connect $net
        dict set nets $level $net
        lappend ties $tie
    }

    set cells {}
    foreach {kind cell number level} $spare_mix {
        for {set index 0} {$index < $number} {incr index} {
            lappend cells [list $kind $cell $index $level]
        }
    }
    set half [expr {([llength $cells] + 1) / 2}]
    set x_start [expr {$cx - 6 * $dbu}]
    set placed 0
    set x $x_start
    foreach entry [concat [lrange $cells 0 [expr {$half - 1}]] [list row] [lrange $cells $half end]] {
        if {$entry eq "row"} {
            set x $x_start
            set placed 1
            continue
        }
        lassign $entry kind cell index level
        set master [$db findMaster $cell]
        set inst [odb::dbInst_create $block $master ${tag}_${kind}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [dict get $nets $level]
            }
        }
        set y [expr {$cy + ($placed ? 0 : -$row_height)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth] + 2 * $spare_padding * $site_width}]
        lappend spares $inst
    }
    foreach tie [lrange $ties end-1 end] {
        $tie setLocation $x [expr {$cy - $row_height}]
        $tie setPlacementStatus PLACED
        set x [expr {$x + [[$tie getMaster] getWidth] + 2 * $spare_padding * $site_width}]
    }

    # Island clock gate and scan flops
    # The gate is clocked from the tree with ENA and SE both on scan_en,
    # so the island's flops get clock edges only while shifting. With ENA
    # tied low the timer holds the gated clock constant even when SE is 1,
    # and the flops' shift paths would go untimed in every mode. A metal
    # change that needs the flops clocked moves ENA onto the island's
    # tie-high net. Scan enable is taken from the nearest scan flop.
    # Without SPARE_CLOCK the gate's CLK stays tied until spare_clocks.tcl
    # hangs it on a leaf of the built tree.
    set nearest NULL
    set nearest_distance 1e30
    foreach flop $scan_flops {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $cx) + abs($fy - $cy)}]
        if {$distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $distance
        }
    }
    set enable [[$nearest findITerm SE] getNet]
    set gate [$block findInst ${tag}_icg_0]
    foreach pin {ENA SE} {
        [$gate findITerm $pin] disconnect
    }
    if {$clock_net ne "NULL"} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $clock_net
    }
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect $enable
    set gated [odb::dbNet_create $block ${tag}_gclk]
    $gated setSigType CLOCK
    [$gate findITerm GCLK] connect $gated
    foreach flop [lsearch -all -inline -glob [lmap inst $spares {$inst getName}] ${tag}_dff_*] {
        set inst [$block findInst $flop]
        foreach pin {CLK SE SI} {
            [$inst findITerm $pin] disconnect
        }
        [$inst findITerm CLK] connect $gated
        [$inst findITerm SE] connect $enable
    }
    incr island
}

# Gates, ties and tie nets stay as they are through repair. Flops and
# clock gates stay free, because the tree builder stops on a clock sink
# that it may not touch.
foreach inst [concat $spares $ties] {
    if {![string match *_dff_* [$inst getName]] && ![string match *_icg_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_i*_one [$net getName]] || [string match spare_i*_zero [$net getName]]} {
        $net setDoNotTouch 1
    }
}
source [file join [file dirname [file normalize [info script]]] spare_padding.tcl]
global_connect

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
# The farthest logic cell from its nearest island, and the mean spacing
# between neighbouring islands.
set farthest 0.0
foreach point $points {
    lassign $point x y
    set nearest 1e30
    foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
set spacing 0.0
foreach centre $centres {
    lassign $centre cx cy
    set nearest 1e30
    foreach other $centres {
        if {$other eq $centre} continue
        lassign $other ox oy
        set nearest [expr {min($nearest, hypot($ox - $cx, $oy - $cy))}]
    }
    set spacing [expr {$spacing + $nearest}]
}
utl::info FLW 91 [format "%d spare cells and %d tie cells in %d islands among %d logic cells; farthest logic cell %.1f um from an island, neighbouring islands %.1f um apart on average." \
    [llength $spares] [llength $ties] $spare_islands $count [expr {$farthest / $dbu}] [expr {$spacing / $spare_islands / $dbu}]]
foreach centre $centres {
    lassign $centre cx cy
    utl::info FLW 92 [format "spare island at %.2f %.2f um" [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}
