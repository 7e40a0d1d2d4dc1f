# ======================================================================
# check_timing_model.tcl : port timing of the flat routed top
# ======================================================================
# One corner a session, loaded as the flat timing check loads it. The
# required times at the inputs and the arrivals at the outputs are
# printed against the clock edge at the clock port, as a timing model
# gives them.

set corner    $::env(MODEL_CHECK_CORNER)
set platform  $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------
read_verilog $::env(MODEL_CHECK_TOP_NETLIST)
read_verilog $::env(MODEL_CHECK_PART_NETLIST)
link_design rqp_top

set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "rqp_part"} {
        lappend partitions [get_full_name $cell]
    }
}

proc read_parasitics {partitions} {
    read_spef $::env(MODEL_CHECK_TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(MODEL_CHECK_PART_SPEF)
    }
}

read_parasitics $partitions

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(MODEL_CHECK_SDC)
set_propagated_clock [all_clocks]

# The model holds no clock uncertainty, which the engine's constraints
# add, so it is taken out here. Every output gets the one load at which
# the model is read back.
set_clock_uncertainty 0 [all_clocks]
set_load $::env(MODEL_CHECK_LOAD) [all_outputs]

# The load was set after the parasitics were read, and is timed wrongly
# until they are read again.
read_parasitics $partitions

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
set report [open $::env(MODEL_CHECK_OUT) w]
puts $report "corner $corner partitions [llength $partitions] load $::env(MODEL_CHECK_LOAD)"

set clock_ports {}
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    lappend clock_ports $port
    puts $report "clock [get_name $clock] port $port period [get_property $clock period]"
}

# A port that no path passes (a constant or an unread input) reads as
# zero in both reports, so such a port is confirmed by a path search and
# printed as having none.
proc port_times {report kind port command} {
    set name [get_full_name $port]
    with_output_to_variable text [list $command -digits 3 $port]
    if {[string trim $text] eq ""} {
        puts $report "$kind $name unreadable"
        return
    }
    if {[regexp {r 0\.000:0\.000 f 0\.000:0\.000} $text]} {
        set direction [expr {$kind eq "input" ? "-from" : "-to"}]
        if {![llength [find_timing_paths $direction $port -unconstrained]]} {
            puts $report "$kind $name none"
            return
        }
    }
    foreach line [split [string trim $text] "\n"] {
        puts $report "$kind $name [string trim $line]"
    }
}

foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        port_times $report input $port report_required
    }
}
# The model's setup and hold checks hold the on-chip variation of the
# design, but its delay arcs do not, because the engine's own derate
# applies to them. Outputs are therefore timed without the derate.
unset_timing_derate
foreach port [all_outputs] {
    port_times $report output $port report_arrival
}

puts $report "done"
close $report
