# ====================================================================
# floorplan_bad.mk : settings breaking the floorplan rules
# ====================================================================
export CORE_UTILIZATION = 52
export MACRO_HALO       = 2.0
export MACRO_BAND       = 14
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export M6_BAND_PERIOD   = 8.64
export M6_BAND_HEIGHT   = 2.0
