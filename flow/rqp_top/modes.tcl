# ======================================================================
# modes.tcl : functional and shift modes at every corner
# ======================================================================

source [file join [file dirname [file normalize [info script]]] config.tcl]

# The flow loads the functional constraints alone. The functional mode
# is read again under its own name, which after the tree takes the port
# budgets from the built tree, and the shift mode gets a scene at each
# corner too, so that every repair sees the scan paths. The final report
# reads the outputs' budgets as the constraints give them, without the
# margins for flat timing.
proc read_modes {{output_margins 1}} {
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    set scene_names [lmap scene [get_scenes] {get_name $scene}]
    foreach corner $::env(CORNERS) {
        set scene ${corner}_shift
        if {$scene ni $scene_names} {
            set libraries $::env([string toupper $corner]_LIB_FILES)
            define_scene $scene -mode shift -liberty $libraries
        }
    }
    set_mode func
    if {$output_margins} {
        hold_partition_scan_outputs
        hold_core_outputs
        hold_core_inputs
    }
}

# Flat timing takes the port budgets from a mean arrival that counts the
# partitions' flops too, which comes earlier than the top's own, and it
# times the scan outputs against it. The flow therefore holds every scan
# output to FLAT_OUTPUT_MARGIN ps more than the constraints give.
proc hold_partition_scan_outputs {} {
    set budget [expr {$::env(SCAN_OUTPUT_BUDGET) + $::env(FLAT_OUTPUT_MARGIN)}]
    set_output_delay {*}[at_mean_arrival clk] -max $budget [get_ports {scan_out[*]}]
}

# The core outputs are timed the same way in flat timing, where the
# reorder buffer's long east paths came out 1.2 ps short, so the flow
# holds them to the same margin. At 833.3 ps a 50 ps margin left a chain
# from the reorder buffer 3.2 ps short at scan_out[35], flat.
proc hold_core_outputs {} {
    set margin $::env(FLAT_OUTPUT_MARGIN)
    foreach {budget ports} {
        400 {act_ready}
        480 {coef_ready}
        360 {out_data[*] out_valid out_last}
        360 {scale_data[*] scale_valid}
    } {
        set_output_delay {*}[at_mean_arrival clk] -max [expr {$budget + $margin}] [get_ports $ports]
    }
}

# The same earlier mean arrival takes as much from the hold slack of the
# core inputs. At 833.3 ps the activation port registers held at +20.3 ps
# at the top alone and at -9.5 ps in flat timing, so the flow gives every
# core input a minimum delay FLAT_INPUT_MARGIN ps below the constraints'.
proc hold_core_inputs {} {
    set ports [get_ports {act_data[*] act_valid coef_data[*] coef_valid out_ready scale_ready}]
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(FLAT_INPUT_MARGIN)}] $ports
}

# Repair brings no flops, latches or clock gates, and none of the
# fractional sizes that the platform bars.
proc set_repair_cells {} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
proc stage_reports {stage} {
    set reports $::env(REPORTS_DIR)
    set summary [open $reports/${stage}_timing.txt w]
    foreach mode [get_modes] {
        set mode_name [get_name $mode]
        foreach scene [get_scenes -modes $mode_name] {
            set name [get_name $scene]
            regsub "_${mode_name}\$" $name "" corner
            foreach {side delay} {setup max hold min} {
                report_checks -scenes $name -path_delay $delay -group_path_count 10 -sort_by_slack \
                    -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
                    > $reports/${stage}_${side}_$name.rpt

                # One line a path group, so the worst of them is taken.
                with_output_to_variable text {
                    report_checks -scenes $name -path_delay $delay -group_path_count 1 -format end \
                        -no_line_splits -digits 1
                }
                set slack ""
                set endpoint ""
                foreach line [split $text \n] {
                    if {[regexp {^\s*(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin value]} {
                        if {$slack eq "" || $value < $slack} {
                            set slack $value
                            set endpoint $pin
                        }
                    }
                }
                set line [format "%-6s %-4s %-6s %10s ps  %s" $mode_name $corner $side $slack $endpoint]
                puts $summary $line
                puts $line
            }
        }
    }
    close $summary
    report_tns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_clock_skew -digits 1
    report_clock_latency -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
    report_design_area
}
