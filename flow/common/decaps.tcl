# ======================================================================
# decaps.tcl : decoupling cells beside the switching regions
# ======================================================================

# DECAP_REGIONS lists each region with the capacitance in fF that it
# gets, from the estimate of doc/floorplan.rst. The free sites nearest
# each region's cells are filled first, within DECAP_RADIUS um, and a
# region stops at its share. Spare islands keep SPARE_KEEPOUT um clear.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set radius  [expr {int($::env(DECAP_RADIUS) * $dbu)}]
set keepout [expr {int($::env(SPARE_KEEPOUT) * $dbu)}]

# Gate capacitance of each cell, 0.643 fF for each transistor pair from
# the input capacitance of INVx1 at TT.
set decap_cells {
    DECAPx10_ASAP7_75t_L 6.43
    DECAPx6_ASAP7_75t_L  3.86
    DECAPx4_ASAP7_75t_L  2.57
    DECAPx2_ASAP7_75t_L  1.29
    DECAPx1_ASAP7_75t_L  0.64
}

# ----------------------------------------------------------------------
# Region cells
# ----------------------------------------------------------------------
# clock: drivers of clock nets (tree buffers and clock gates)
# lanes: cells whose names match DECAP_LANE_CELLS
# sram:  the SRAMs' signal pins
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set seeds [dict create clock {} lanes {} sram {}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            dict lappend seeds clock [centre [[$iterm getInst] getBBox]]
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match fakeram* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                dict lappend seeds sram [centre [$iterm getBBox]]
            }
        }
    } elseif {![$master isBlock] && $::env(DECAP_LANE_CELLS) ne "" &&
              [string match $::env(DECAP_LANE_CELLS) [$inst getName]]} {
        dict lappend seeds lanes [centre [$inst getBBox]]
    }
}

# Seeds in bins of one radius, for a search of the nine bins around a gap
proc bin_seeds {points size} {
    set bins [dict create]
    foreach point $points {
        lassign $point x y
        dict lappend bins [expr {$x / $size}],[expr {$y / $size}] $point
    }
    return $bins
}

# ----------------------------------------------------------------------
# Free sites of every row
# ----------------------------------------------------------------------
# Rows cut by macros share a height, so the cells are kept by the y of
# their row and each row piece takes the ones inside its span.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
foreach row $rows {
    set taken([lindex [$row getOrigin] 1]) {}
}

proc mark {x_min y_min x_max y_max} {
    upvar row_height row_height taken taken
    foreach row_y [array names taken] {
        if {$row_y + $row_height > $y_min && $row_y < $y_max} {
            lappend taken($row_y) [list $x_min $x_max]
        }
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x_min [$box xMin]
    set y_min [$box yMin]
    set x_max [$box xMax]
    set y_max [$box yMax]
    if {[string match spare_i* [$inst getName]]} {
        mark [expr {$x_min - $keepout}] [expr {$y_min - $keepout}] [expr {$x_max + $keepout}] [expr {$y_max + $keepout}]
    } elseif {$y_max - $y_min > $row_height || ![info exists taken($y_min)]} {
        mark $x_min $y_min $x_max $y_max
    } else {
        lappend taken($y_min) [list $x_min $x_max]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Gaps as {row x_min x_max}, on the row's site grid
set gaps {}
set index 0
foreach row $rows {
    lassign [$row getOrigin] origin_x origin_y
    set site  [[$row getSite] getWidth]
    set end   [expr {$origin_x + [$row getSiteCount] * $site}]
    set x $origin_x
    foreach span [lsort -integer -index 0 $taken($origin_y)] {
        lassign $span low high
        set low [expr {$origin_x + (($low - $origin_x) / $site) * $site}]
        if {$low > $x} {
            lappend gaps [list $index $x [expr {min($low, $end)}]]
        }
        set high [expr {$origin_x + (($high - $origin_x + $site - 1) / $site) * $site}]
        set x [expr {max($x, $high)}]
    }
    if {$x < $end} {
        lappend gaps [list $index $x $end]
    }
    incr index
}

# ----------------------------------------------------------------------
# Fill by region
# ----------------------------------------------------------------------
set used [dict create]
set count 0
set total 0.0
foreach {region target} $::env(DECAP_REGIONS) {
    set bins [bin_seeds [dict get $seeds $region] $radius]
    set near {}
    foreach gap $gaps {
        if {[dict exists $used $gap]} {
            continue
        }
        lassign $gap index low high
        set row [lindex $rows $index]
        set y [expr {[lindex [$row getOrigin] 1] + [[$row getSite] getHeight] / 2}]
        set best 1e30
        for {set bin_x [expr {$low / $radius - 1}]} {$bin_x <= $high / $radius + 1} {incr bin_x} {
            for {set bin_y [expr {$y / $radius - 1}]} {$bin_y <= $y / $radius + 1} {incr bin_y} {
                if {![dict exists $bins $bin_x,$bin_y]} {
                    continue
                }
                foreach point [dict get $bins $bin_x,$bin_y] {
                    lassign $point seed_x seed_y
                    set dx [expr {max(0, max($low - $seed_x, $seed_x - $high))}]
                    set best [expr {min($best, hypot($dx, $y - $seed_y))}]
                }
            }
        }
        if {$best <= $radius} {
            lappend near [list $best $gap]
        }
    }

    set placed 0.0
    set cells 0
    foreach entry [lsort -real -index 0 $near] {
        if {$placed >= $target} {
            break
        }
        set gap [lindex $entry 1]
        dict set used $gap 1
        lassign $gap index low high
        set row [lindex $rows $index]
        set row_y [lindex [$row getOrigin] 1]
        set x $low
        foreach {cell capacitance} $decap_cells {
            set master [$db findMaster $cell]
            while {$x + [$master getWidth] <= $high && $placed < $target} {
                set inst [odb::dbInst_create $block $master decap_${region}_$cells]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $row_y
                $inst setPlacementStatus PLACED
                set x [expr {$x + [$master getWidth]}]
                set placed [expr {$placed + $capacitance}]
                incr cells
            }
        }
    }
    utl::info FLW 80 [format "Decaps %-6s %5d cells, %8.1f fF of %8.1f fF, %d cells in the region." \
        $region $cells $placed $target [llength [dict get $seeds $region]]]
    incr count $cells
    set total [expr {$total + $placed}]
}
global_connect
utl::info FLW 81 [format "Decaps: %d cells, %.1f pF." $count [expr {$total / 1000.0}]]
