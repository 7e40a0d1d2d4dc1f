# ======================================================================
# scenes.tcl : corners, modes and repair settings of the top
# ======================================================================

# ----------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------
# The SRAM has a typical view only, which every corner takes with the
# derate of the constraints. Each corner reads the partition's own
# timing view of that corner.
proc read_corner_libraries {} {
    global corner_libraries
    set platform $::env(PLATFORM_DIR)
    set corners  $::env(TIMING_CORNERS)
    define_corners {*}[string tolower $corners]
    set corner_libraries [dict create]
    foreach corner $corners {
        set files {}
        foreach vt $::env(LIB_VTS) {
            lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
            lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
            lappend files $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
            lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
            lappend files $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend files $platform/lib/NLDM/fakeram_256x128.lib
        lappend files $::env(PARTITION_LIB_$corner)
        foreach file $files {
            read_liberty -corner [string tolower $corner] $file
        }
        dict set corner_libraries $corner $files
    }
}

# ----------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------
# The corners are the scenes of the functional mode, and the shift mode
# gets a scene at each corner too, so that every repair sees the scan
# paths. Sourced again once the clock tree is built.
proc read_modes {} {
    global corner_libraries
    read_sdc -mode func  $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    set scene_names [lmap scene [get_scenes] {get_name $scene}]
    foreach corner $::env(TIMING_CORNERS) {
        set scene [string tolower $corner]_shift
        if {$scene ni $scene_names} {
            define_scene $scene -mode shift -liberty [dict get $corner_libraries $corner]
        }
    }
    set_mode func
}

# ----------------------------------------------------------------------
# Wire values and cell choice
# ----------------------------------------------------------------------
# Repair must bring no flops, latches or clock gates, and none of the
# fractional sizes that the platform bars.
proc set_layout_rules {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -signal $layers -clock $layers
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDF* ICG*}
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
proc stage_reports {stage_dir} {
    set summary [open $stage_dir/timing.txt w]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        foreach {side delay} {setup max hold min} {
            report_checks -scenes $name -path_delay $delay -group_path_count 10 \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
                > $stage_dir/${side}_$name.rpt
            with_output_to_variable text {
                report_checks -scenes $name -path_delay $delay -group_path_count 1 -format end -digits 1
            }
            set slack ""
            foreach line [split $text \n] {
                if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> value]} {
                    set slack $value
                    break
                }
            }
            set line [format "%-10s %-6s %10s ps" $name $side $slack]
            puts $summary $line
            puts $line
        }
    }
    close $summary
    report_tns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_clock_skew -digits 1
    report_clock_latency -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt
    report_design_area
}
