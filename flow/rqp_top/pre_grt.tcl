# ======================================================================
# pre_grt.tcl : decaps and both modes before global routing
# ======================================================================

source [file join [file dirname [file normalize [info script]]] modes.tcl]
source [file join [file dirname [file normalize [info script]]] .. common decaps.tcl]

set ::clock_tree_built 1
read_modes
set_repair_cells
