# ======================================================================
# tapcell.tcl : end caps and taps on every row segment
# ======================================================================

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
