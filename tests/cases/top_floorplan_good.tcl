# ======================================================================
# top_floorplan_good.tcl : top layout settings meeting the targets
# ======================================================================

array set ::env {
    PIN_HOR_LAYERS      {M4 M6}
    PIN_VER_LAYERS      {M5 M7}
}

array set ::env {
    MIN_ROUTING_LAYER   M2
    MAX_ROUTING_LAYER   M7
}
