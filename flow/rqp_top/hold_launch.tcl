# ======================================================================
# hold_launch.tcl : launching register of each hold buffer
# ======================================================================

# Prints one line for each hold buffer of the routed top, for
# hold_buffers.py:
#   LAUNCH buffer startpoint slack
# The startpoint is that of the worst path through the buffer at FF,
# which is the path that the buffer was put in for.

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------
# Libraries, layout and constraints
# ----------------------------------------------------------------------
define_corners ff
foreach vt {LVT RVT SLVT} {
    foreach file [list \
            asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
            asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib] {
        read_liberty -corner ff $nldm/$file
    }
}
read_liberty -corner ff $nldm/fakeram_256x128.lib
read_liberty -corner ff $::env(PART_VIEWS)/rqp_part_ff.lib

read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(HOLD_SPEF)

# ----------------------------------------------------------------------
# Worst hold path through each buffer
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *hold* $name] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
    }
    set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        puts "LAUNCH $name none -"
        continue
    }
    set path [lindex $paths 0]
    puts [format "LAUNCH %s %s %s" $name [get_full_name [get_property $path startpoint]] \
        [get_property $path slack]]
    incr count
}
puts "LAUNCH_DONE $count"
