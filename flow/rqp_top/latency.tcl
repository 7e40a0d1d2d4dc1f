# ======================================================================
# latency.tcl : clock arrivals at partitions and port registers
# ======================================================================

# Prints one line for each partition clock pin, port register and other
# register of clk, at SS and FF, for latency.py:
#   LATENCY corner kind name early late slew
# Times are rising-edge arrivals in ps on the routed layout's parasitics.

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
set corners  {ss SS ff FF}

# ----------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------
define_corners {*}[dict keys $corners]
dict for {corner kit} $corners {
    foreach vt {LVT RVT SLVT} {
        foreach file [list \
                asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz \
                asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz \
                asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz \
                asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib] {
            read_liberty -corner $corner $nldm/$file
        }
    }
    read_liberty -corner $corner $nldm/fakeram_256x128.lib
    read_liberty -corner $corner $::env(PART_VIEWS)/rqp_part_$corner.lib
}

# ----------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------
read_db $::env(LATENCY_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(LATENCY_SPEF)

proc rising_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 2 $pin
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival of clk at $pin"
    }
    return [list $early $late]
}

proc rising_slew {pin corner} {
    with_output_to_variable text {
        report_slews -scenes $corner -digits 2 $pin
    }
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no slew at $pin"
    }
    return [list $early $late]
}

# ----------------------------------------------------------------------
# Registers of clk and those on port paths
# ----------------------------------------------------------------------
# Port registers take data from the core clock's ports or drive them.
# The APB ports belong to pclk, the clocks and scan enable are no data,
# and rst_n is bounded by a maximum delay, not by a port budget.
set block [ord::get_db_block]
set partitions {}
set srams {}
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set master [[$inst getMaster] getName]
    if {$master eq "rqp_part"} {
        lappend partitions $pin
    } elseif {[string match fakeram* $master]} {
        lappend srams $pin
    } else {
        dict set registers [get_full_name $pin] $pin
    }
}

set inputs  {}
set outputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk pclk scan_en rst_n} && ![regexp {^p[a-z]+} $name]} {
        lappend inputs $port
    }
}
foreach port [all_outputs] {
    if {![regexp {^p[a-z]+} [get_full_name $port]]} {
        lappend outputs $port
    }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set clock_pin [get_full_name [get_property $pin instance]]/CLK
    if {[dict exists $registers $clock_pin]} {
        dict set port_registers $clock_pin 1
    }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set clock_pin [get_full_name [get_property $pin instance]]/CLK
    if {[dict exists $registers $clock_pin]} {
        dict set port_registers $clock_pin 1
    }
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------
dict for {corner kit} $corners {
    foreach pin $partitions {
        lassign [rising_arrival $pin $corner] early late
        lassign [rising_slew $pin $corner] slew_early slew_late
        puts "LATENCY $corner partition [get_full_name [get_property $pin instance]] $early $late $slew_late"
    }
    foreach pin $srams {
        lassign [rising_arrival $pin $corner] early late
        puts "LATENCY $corner sram [get_full_name [get_property $pin instance]] $early $late -"
    }
    dict for {name pin} $registers {
        set kind [expr {[dict exists $port_registers $name] ? "port_register" : "register"}]
        lassign [rising_arrival $pin $corner] early late
        puts "LATENCY $corner $kind $name $early $late -"
    }
}
