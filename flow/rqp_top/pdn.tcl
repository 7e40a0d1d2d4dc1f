# ======================================================================
# pdn.tcl : rails, straps and the M8/M9 mesh of the top
# ======================================================================

# Hooks are sourced inside a procedure of the flow, so this file runs
# itself again at global level. The flow runs pdngen after it.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

source [file join [file dirname [file normalize [info script]]] layout.tcl]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------
# One bump stands at the centre of every whole BUMP_PITCH tile of the
# die, the tiles centred on it, with VDD and VSS alternating as on a
# checkerboard. Each column of bumps sits between the two straps of one
# M9 pair.
set bump_pitch   $::env(BUMP_PITCH)
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows    [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0      [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0      [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

set m9_width   $::env(PDN_M9_WIDTH)
set m9_spacing $::env(PDN_M9_SPACING)
set m9_offset  [expr {$bump_x0 - ($m9_spacing + $m9_width) / 2.0}]
while {$m9_offset >= $::env(PDN_M9_PITCH)} {
    set m9_offset [expr {$m9_offset - $::env(PDN_M9_PITCH)}]
}
while {$m9_offset < 0} {
    set m9_offset [expr {$m9_offset + $::env(PDN_M9_PITCH)}]
}

# M5 straps are centred on the die so that none comes within two pin
# lengths of the west or east edge, where its via pads would close M4
# tracks in the channel mouths.
set m5_pair   [expr {2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING)}]
set m5_clear  [expr {2 * $::env(PIN_LENGTH)}]
set m5_pairs  [expr {int(floor(($die_width - $m5_pair - 2 * $m5_clear) / $::env(PDN_M5_PITCH)))}]
set m5_offset [expr {($die_width - $m5_pair - $m5_pairs * $::env(PDN_M5_PITCH)) / 2.0}]

# ----------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------
# M6 straps keep to the free tracks of both rows. M8 and M9 form the
# mesh over the whole die, partitions and SRAMs included.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 \
    -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
    -pitch $::env(PDN_M5_PITCH) -offset $m5_offset
add_pdn_stripe -grid top -layer M6 \
    -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
    -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid top -layer M7 \
    -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
    -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
add_pdn_stripe -grid top -layer M8 \
    -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_SPACING) \
    -pitch $::env(PDN_M8_PITCH) -offset [expr {$::env(PDN_M8_PITCH) / 2.0}]
add_pdn_stripe -grid top -layer M9 \
    -width $m9_width -spacing $m9_spacing \
    -pitch $::env(PDN_M9_PITCH) -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches that keep the stacked V6 and V8 arrays within their
# spacing rules, which the default arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
# The partitions bring their supply on M6. The top's M7 straps cross
# them and drop onto those pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rqp_part \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------
# The SRAM supply is on M4 across its width. M5 straps of the top grid
# pass over it and drop onto those pins.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid srams -layers {M4 M5}

