# ======================================================================
# handoff_sdc.tcl : reference pins of the port budgets
# ======================================================================
# The project's constraints are read as the sign-off timer reads them,
# after the parasitics and with the clock tree marked built, so that each
# port budget resolves to a register clock pin of the routed layout.
# Corners read together share one pin, the one nearest the mean arrival
# at every corner.

set corners $::env(HANDOFF_SDC_CORNERS)
define_corners {*}$corners

# ----------------------------------------------------------------------
# Layout, Liberty and parasitics
# ----------------------------------------------------------------------
# The layout is read from its DEF, so that the helper knows the macros
# and leaves them out of the mean, as it does in sign-off.
foreach lef $::env(HANDOFF_SDC_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_SDC_DEF)
foreach corner $corners {
    foreach library $::env(HANDOFF_SDC_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SDC_SPEF_$corner)
}

# ----------------------------------------------------------------------
# Constraints as the sign-off timer reads them
# ----------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)

# ----------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------
# The arrival of a pin is taken midway between its early and late rising
# arrival, as the mean is.
set report [open $::env(HANDOFF_SDC_OUT) w]
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set words [at_mean_arrival $name]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        error "$name has no reference pin: $words"
    }
    set pin [lindex $words [expr {$index + 1}]]
    set line "clock $name pin [get_full_name $pin]"
    foreach corner $corners {
        set mean [mean_clock_arrival $name $corner]
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "$name: no rising arrival at [get_full_name $pin] at $corner"
        }
        append line [format " %s %.4f %.4f" $corner $mean [expr {($early + $late) / 2}]]
    }
    puts $report $line
}
puts $report "done"
close $report
