# ======================================================================
# macros.tcl : reorder-buffer SRAMs in the spine
# ======================================================================

# Hooks are sourced inside a procedure of the flow, so this file runs
# itself again at global level.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

source [file join [file dirname [file normalize [info script]]] layout.tcl]

# Both SRAMs stand in the spine after the corridor of rows along the
# west partitions' pin edges, mirrored so that their pins face east to
# the top logic. u_rob0 is flush with the north edge and u_rob1 with the
# south edge, which leaves the middle of the spine for the scale loop.
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_height [microns [$sram_master getHeight]]

# SRAM pins sit every six M4 tracks from its origin, so y snaps to the
# M4 pitch.
set m4_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

set sram_x [expr {ceil(($partition_width + $::env(CORRIDOR_WIDTH)) / $site_width - 1e-6) * $site_width}]
set sram_plan [list \
    *u_rob0* [snap_down [expr {$die_height - $sram_height}] $m4_pitch] \
    *u_rob1* 0.0]

foreach {pattern y} $sram_plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $sram_master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 4 "Expected one SRAM matching $pattern, found [llength $found]."
    }
    set inst [lindex $found 0]
    place_block $inst $sram_x $y MY
}

# Every SRAM of the top must be one of the two above.
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram_master && [$inst getPlacementStatus] ne "FIRM"} {
        utl::error FLW 5 "SRAM [$inst getName] has no place in the plan."
    }
}
