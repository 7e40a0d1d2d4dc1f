# ======================================================================
# pdn.tcl : partition power grid, rails to M6 pins
# ======================================================================

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------
# The M6 straps are also the partition's supply pins, where the top's
# grid lands. Their pitch and offset keep them out of the reserved bands.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 \
    -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
    -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 \
    -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
    -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------
# The macro's supply pins are M4 stripes across its width, reached by
# the M5 straps that pass over it.
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -macro -cells fakeram_256x128 -orient {R0 MY} \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
