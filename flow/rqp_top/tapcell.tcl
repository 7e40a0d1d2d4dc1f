# ======================================================================
# tapcell.tcl : end caps and taps in every row segment
# ======================================================================

# Hooks are sourced inside a procedure of the flow, so this file runs
# itself again at global level.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

source [file join [file dirname [file normalize [info script]]] layout.tcl]

# Rows under the blocks are cut, and every row keeps its end caps and taps.
tapcell \
    -distance       $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_HALO) \
    -halo_width_y   $::env(MACRO_HALO)
