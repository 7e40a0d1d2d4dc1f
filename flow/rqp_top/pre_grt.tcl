# ======================================================================
# pre_grt.tcl : both modes before global routing and its repair
# ======================================================================

source [file join [file dirname [file normalize [info script]]] modes.tcl]

set ::clock_tree_built 1
read_modes
set_repair_cells
