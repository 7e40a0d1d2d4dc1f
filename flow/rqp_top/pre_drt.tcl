# ======================================================================
# pre_drt.tcl : both modes at every corner before detailed routing
# ======================================================================

# The scenes of the shift mode must stand before routing, because the
# extraction that the repair after routing uses is sized then.
source [file join [file dirname [file normalize [info script]]] modes.tcl]

set ::clock_tree_built 1
read_modes
