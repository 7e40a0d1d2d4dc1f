# ======================================================================
# pins.tcl : top ports by edge, on tracks free of blocks and straps
# ======================================================================

set pin_groups {
    west  {act_data[*] act_valid act_ready}
    east  {out_data[*] out_valid out_last out_ready scale_data[*] scale_valid scale_ready}
    north {coef_data[*] coef_valid coef_ready
           pclk presetn paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]
           prdata[*] pready pslverr}
    south {scan_en scan_in[*] scan_out[*]}
}
# The clock and the core reset enter the spine at its centre.
set spine_centre_pins {clk rst_n}

set die_box      [$block getDieArea]
set edge_margin  [expr {round($::env(PIN_EDGE_MARGIN) * $dbu)}]
set pin_length   [expr {round($::env(PIN_LENGTH) * $dbu)}]
set track_step   $::env(PIN_TRACK_SPACING)

# ----------------------------------------------------------------------
# Free stretches of each edge
# ----------------------------------------------------------------------
# A block that reaches within a micron of an edge closes that stretch
# on every pin layer, since its own pins and obstructions fill it.
proc edge_is_vertical {edge} {
    return [expr {$edge in {west east}}]
}

proc free_stretches {edge} {
    global block die_box dbu edge_margin
    set vertical [edge_is_vertical $edge]
    set low  [expr {$vertical ? [$die_box yMin] : [$die_box xMin]}]
    set high [expr {$vertical ? [$die_box yMax] : [$die_box xMax]}]
    set reach [expr {round(1.0 * $dbu)}]
    set closed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set near [switch $edge {
            west  {expr {[$box xMin] - [$die_box xMin] <= $reach}}
            east  {expr {[$die_box xMax] - [$box xMax] <= $reach}}
            south {expr {[$box yMin] - [$die_box yMin] <= $reach}}
            north {expr {[$die_box yMax] - [$box yMax] <= $reach}}
        }]
        if {$near} {
            if {$vertical} {
                lappend closed [list [$box yMin] [$box yMax]]
            } else {
                lappend closed [list [$box xMin] [$box xMax]]
            }
        }
    }
    set stretches {}
    set start $low
    foreach range [lsort -integer -index 0 $closed] {
        lassign $range from to
        if {$from - $edge_margin > $start + $edge_margin} {
            lappend stretches [list [expr {$start + $edge_margin}] [expr {$from - $edge_margin}]]
        }
        set start [expr {max($start, $to)}]
    }
    if {$high - $edge_margin > $start + $edge_margin} {
        lappend stretches [list [expr {$start + $edge_margin}] [expr {$high - $edge_margin}]]
    }
    return $stretches
}

# ----------------------------------------------------------------------
# Shapes that a pin must not touch
# ----------------------------------------------------------------------
# Obstructions (the M6 bands) and supply straps on the pin's layer, as
# stretches along the edge, for shapes that reach the edge.
proc edge_shapes {edge layer_name} {
    global block
    set boxes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend boxes $box
        }
    }
    set shapes {}
    foreach box $boxes {
        add_edge_shape shapes $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    # Via stacks of the grid leave landing pads on the pin layers.
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    if {[[$box getTechLayer] getName] eq $layer_name} {
                        add_edge_shape shapes $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                    continue
                }
                if {![edge_reached $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] via_x via_y
                foreach cut [$via getBoxes] {
                    if {[[$cut getTechLayer] getName] eq $layer_name} {
                        add_edge_shape shapes $edge \
                            [expr {$via_x + [$cut xMin]}] [expr {$via_y + [$cut yMin]}] \
                            [expr {$via_x + [$cut xMax]}] [expr {$via_y + [$cut yMax]}]
                    }
                }
            }
        }
    }
    return $shapes
}

# A shape that ends within a micron of a pin's inner end counts too,
# because a strap can stop short of the edge at its last via, and a
# pin on its track would then break the end-of-line spacing.
proc edge_reached {edge x_min y_min x_max y_max} {
    global die_box pin_length dbu
    set reach [expr {$pin_length + round(1.0 * $dbu)}]
    switch $edge {
        west  {return [expr {$x_min <= [$die_box xMin] + $reach}]}
        east  {return [expr {$x_max >= [$die_box xMax] - $reach}]}
        south {return [expr {$y_min <= [$die_box yMin] + $reach}]}
        north {return [expr {$y_max >= [$die_box yMax] - $reach}]}
    }
}

proc add_edge_shape {shapes_name edge x_min y_min x_max y_max} {
    upvar $shapes_name shapes
    if {![edge_reached $edge $x_min $y_min $x_max $y_max]} {
        return
    }
    if {[edge_is_vertical $edge]} {
        lappend shapes [list $y_min $y_max]
    } else {
        lappend shapes [list $x_min $x_max]
    }
}

# ----------------------------------------------------------------------
# Pin slots
# ----------------------------------------------------------------------
# Every PIN_TRACK_SPACING-th track of each pin layer, inside the free
# stretches and a spacing clear of the shapes above.
proc edge_slots {edge} {
    global block track_step env
    set vertical [edge_is_vertical $edge]
    set layers [expr {$vertical ? $env(PIN_HOR_LAYERS) : $env(PIN_VER_LAYERS)}]
    set stretches [free_stretches $edge]
    set slots {}
    foreach layer_name $layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        # Wide straps need more than the minimum spacing, so pins keep
        # two tracks clear of every shape.
        set clearance [expr {2 * [$layer getPitch]}]
        set grid [$block findTrackGrid $layer]
        set tracks [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
        set shapes [edge_shapes $edge $layer_name]
        set index 0
        foreach track $tracks {
            if {[incr index] % $track_step != 0} {
                continue
            }
            set inside 0
            foreach stretch $stretches {
                lassign $stretch from to
                if {$track >= $from && $track <= $to} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                continue
            }
            set clear 1
            foreach shape $shapes {
                lassign $shape from to
                if {$track + $clearance > $from && $track - $clearance < $to} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend slots [list $track $layer_name]
            }
        }
    }
    return [lsort -integer -index 0 $slots]
}

# ----------------------------------------------------------------------
# Placing
# ----------------------------------------------------------------------
proc place_on_slot {pin_name edge slot} {
    global die_box pin_length dbu
    lassign $slot track layer_name
    set width [[[ord::get_db_tech] findLayer $layer_name] getWidth]
    set half [expr {$pin_length / 2}]
    switch $edge {
        west  {set location [list [expr {[$die_box xMin] + $half}] $track]}
        east  {set location [list [expr {[$die_box xMax] - $half}] $track]}
        south {set location [list $track [expr {[$die_box yMin] + $half}]]}
        north {set location [list $track [expr {[$die_box yMax] - $half}]]}
    }
    if {[edge_is_vertical $edge]} {
        set size [list $pin_length $width]
    } else {
        set size [list $width $pin_length]
    }
    place_pin -pin_name $pin_name -layer $layer_name \
        -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
        -pin_size [list [microns [lindex $size 0]] [microns [lindex $size 1]]] \
        -placed_status
}

# Ports of a group in the order written, buses from bit 0 up.
proc group_ports {patterns} {
    global block
    set ports {}
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[string match $glob [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        set matched [lsort -dictionary $matched]
        if {[llength $matched] == 0} {
            utl::error FLW 30 "No port matches $pattern."
        }
        lappend ports {*}$matched
    }
    return $ports
}

set pin_report [open $reports_dir/pins.txt w]
puts $pin_report [format "%-6s %6s %6s %7s" edge pins slots usage]

foreach {edge patterns} $pin_groups {
    set slots [edge_slots $edge]
    set ports [group_ports $patterns]

    if {$edge eq "north"} {
        set centre [expr {round(($east_x + $partition_width) / 2.0 * $dbu)}]
        set by_distance [lsort -integer -index 1 [lmap slot $slots {
            list $slot [expr {abs([lindex $slot 0] - $centre)}]
        }]]
        set taken {}
        foreach pin_name $spine_centre_pins entry [lrange $by_distance 0 [llength $spine_centre_pins]-1] {
            set slot [lindex $entry 0]
            place_on_slot $pin_name $edge $slot
            lappend taken $slot
        }
        set remaining {}
        foreach slot $slots {
            if {$slot ni $taken} {
                lappend remaining $slot
            }
        }
        set slots $remaining
        set shown [expr {[llength $ports] + [llength $spine_centre_pins]}]
        set total [expr {[llength $slots] + [llength $spine_centre_pins]}]
    } else {
        set shown [llength $ports]
        set total [llength $slots]
    }

    set count [llength $ports]
    if {$count > [llength $slots]} {
        utl::error FLW 31 "$edge edge: $count pins for [llength $slots] slots."
    }
    # Pins spread evenly over the slots, in order.
    set ratio [expr {double([llength $slots]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set slot [lindex $slots [expr {int(($index + 0.5) * $ratio)}]]
        place_on_slot [lindex $ports $index] $edge $slot
    }
    puts $pin_report [format "%-6s %6d %6d %6.1f%%" $edge $shown $total [expr {100.0 * $shown / $total}]]
}
close $pin_report

# ----------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 32 "Ports without a place: [lrange $unplaced 0 9]"
}

# The flow places pins again after global placement, and leaves only
# fixed ones where they stand.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
