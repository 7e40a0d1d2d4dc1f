# ======================================================================
# flat_timing.tcl : flat timing of the top with its four partitions
# ======================================================================
# One mode and one corner a session, so that no clock latency or view
# is mixed between corners.

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set out_dir   $::env(FLAT_OUT)
set platform  $::env(PLATFORM_DIR)
set checks    $::env(FLAT_CHECKS)
set path_rows 20
file mkdir $out_dir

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
# Netlists
# ----------------------------------------------------------------------
# The hierarchy is kept, because each partition's parasitics are read
# under its instance name.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design -hier rqp_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == rqp_part" *] { get_name $cell }]]
puts "flat_timing $mode $corner partitions [llength $partitions] [join $partitions ,]"

# ----------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------
proc read_parasitics {partitions} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(FLAT_PART_SPEF)
    }
}

read_parasitics $partitions

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The constraints set port loads after the parasitics were read, and a
# load set later is timed wrongly until the parasitics are read again.
read_parasitics $partitions

report_parasitic_annotation > $out_dir/annotation.rpt

# ----------------------------------------------------------------------
# Worst slack and total negative slack
# ----------------------------------------------------------------------
foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    puts [format "flat_timing %s %s %s worst %.1f tns %.1f" $mode $corner $check $worst $total]

    report_checks -path_delay $delay -group_path_count $path_rows -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $out_dir/${check}.rpt
}

# ----------------------------------------------------------------------
# Paths across a partition boundary
# ----------------------------------------------------------------------
# Every data pin of a partition instance is a boundary. The clock pin is
# left out because it carries no data.
set boundary [get_pins -of_objects [get_cells $partitions] -filter "name != clk"]

foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    set ends [find_timing_paths -through $boundary -path_delay $delay \
                  -group_path_count $path_rows -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts "flat_timing $mode $corner $check boundary none"
        continue
    }
    puts [format "flat_timing %s %s %s boundary %.1f" $mode $corner $check \
              [get_property [lindex $ends 0] slack]]
    foreach end $ends {
        puts [format "boundary_path %s %s %s %.1f %s -> %s" $mode $corner $check \
                  [get_property $end slack] \
                  [get_full_name [get_property $end startpoint]] \
                  [get_full_name [get_property $end endpoint]]]
    }

    report_checks -through $boundary -path_delay $delay -group_path_count $path_rows \
        -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $out_dir/${check}_boundary.rpt
}

# ----------------------------------------------------------------------
# Scan hops between the clocks
# ----------------------------------------------------------------------
# In shift the last chain passes from clk to pclk and back through its
# lockup latches. Each latch's hop into the flop of the other clock is
# reported for every check of the corner; a hop without a timed path is
# printed as none.
if {$mode eq "shift"} {
    set lockups [lsort [lmap cell [get_cells -quiet scan_lockup_*] { get_name $cell }]]
    puts "flat_timing $mode $corner lockups [llength $lockups]"
    foreach lockup $lockups {
        foreach check $checks {
            set delay [dict get {setup max hold min} $check]
            set ends [find_timing_paths -from [get_cells $lockup] -path_delay $delay \
                          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                puts "flat_timing $mode $corner $check lockup $lockup none"
                continue
            }
            set end [lindex $ends 0]
            puts [format "flat_timing %s %s %s lockup %s %.1f %s %s -> %s" $mode $corner $check $lockup \
                      [get_property $end slack] \
                      [get_name [get_property $end startpoint_clock]] \
                      [get_name [get_property $end endpoint_clock]] \
                      [get_full_name [get_property $end endpoint]]]
            report_checks -from [get_cells $lockup] -path_delay $delay -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 >> $out_dir/${check}_lockup.rpt
        }
    }
}

puts "flat_timing $mode $corner done"
