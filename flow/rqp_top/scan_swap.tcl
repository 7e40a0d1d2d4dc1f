# ======================================================================
# scan_swap.tcl : scan flops in place of the top's flops
# ======================================================================

source [file join [file dirname [file normalize [info script]]] scan.tcl]

scan_swap_flops
