# ======================================================================
# spare_padding.tcl : free sites beside every spare cell
# ======================================================================

# Legalization keeps SPARE_PADDING sites free on either side of each
# spare and tie cell, which a metal-only change needs to reach its pins.
set spare_cells [get_cells -quiet spare_i*]
if {[llength $spare_cells]} {
    set_placement_padding -instances $spare_cells -left $::env(SPARE_PADDING) -right $::env(SPARE_PADDING)
}
