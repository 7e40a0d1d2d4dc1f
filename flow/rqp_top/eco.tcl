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
global_route -start_incremental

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

# Spares that the patch uses take part in timing repair no more than
# the rest of the base: every cell stays where and what it is.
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
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
source $::env(STAGE_HOOKS)
wiring_check

write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
