# ======================================================================
# scan_swap.tcl : scan flops in place of the synthesized flops
# ======================================================================

source $::env(PART_SCRIPTS)/scan.tcl
scan_swap_flops
