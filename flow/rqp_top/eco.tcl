# ======================================================================
# eco.tcl : functional change on the spare cells, in metal alone
# ======================================================================

# The base's filled database is the start. No cell is added, removed,
# resized or moved: the patch only reconnects spare cells, the changed
# registers and the scan chain, and only the nets whose pins changed
# are routed again, on the signal layers of the flow (M2 to M7, with
# the ways into M1 pins).
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------
# Routing layers as in the flow
# ----------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.0

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------
# Every reconnected pin names its old and new net, which are then the
# nets to route again.
set eco_touched [dict create]
proc eco_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}
proc eco_pin {block instance pin net_name} {
    global eco_touched
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { error "eco: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $instance/$pin" }
    $inst setDoNotTouch false
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set eco_touched [$old getName] 1
        $old setDoNotTouch false
        $iterm disconnect
    }
    set net [eco_net $block $net_name]
    $iterm connect $net
    dict set eco_touched $net_name 1
}
source $::env(ECO_PATCH)

# The wires of the nets whose pins changed are taken off.
set rerouted 0
foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        utl::warn FLW 120 "Net $name is left with one pin."
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
utl::info FLW 121 "$rerouted nets of the patch are routed again."
set names [open $::env(ECO_REPORTS)/eco_nets.txt w]
puts $names [join [lsort [dict keys $eco_touched]] "\n"]
close $names

# ----------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------
# The router also rips up neighbours and clock wires while it mends the
# patch. Every other routed net therefore becomes special for the
# routing, with its own shapes as special wiring, which the router keeps
# as it stands; its wire is set aside and given back afterwards.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_touched [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
}
utl::info FLW 123 "[llength $held] routed nets are held as they stand."

global_route

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
}

# The restored wiring and the patch together, checked by the router.
detailed_route -check_only -output_drc $::env(ECO_REPORTS)/eco_drc_check.rpt
source $::env(STAGE_HOOKS)
wiring_check

write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
