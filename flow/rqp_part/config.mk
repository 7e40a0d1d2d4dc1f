# ======================================================================
# config.mk : rqp_part layout settings by stage
# ======================================================================

export DESIGN_NAME      = rqp_part
export PLATFORM_DIR     = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Libraries and constraints
# ----------------------------------------------------------------------
export LIB_CORNER       = SS
export LIB_VTS          = LVT RVT SLVT
export SDC_FILE         = constraints/rqp_part.func.sdc

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Standard cells over the core area free of macros and halos, in percent.
export CORE_UTILIZATION = 52
export MACRO_HALO       = 1.5
export MACRO_BAND       = 14
# Channel widths between the SRAMs, as shares of the free width: the
# token pair (normalizer, maximum, quantizer), the coefficient pair
# (MAC lanes), and control, converter and port registers at the pin edge.
export CHANNEL_SHARES   = 0.24 0.40 0.36
export TAP_DISTANCE     = 25

# Reserved M6 bands for the array's operand buses. Each period of 32 rows
# (135 M6 tracks) holds one band of 45 tracks at its centre, so the bands
# are symmetric when the partition is mirrored.
export M6_BAND_PERIOD   = 8.64
export M6_BAND_HEIGHT   = 2.88

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
export PDN_M5_WIDTH     = 0.12
export PDN_M5_SPACING   = 0.072
export PDN_M5_PITCH     = 5.4
export PDN_M5_OFFSET    = 0.3
# Two strap pairs per band period, at 1.6 and 5.92 um into it, both in
# the free tracks.
export PDN_M6_WIDTH     = 0.288
export PDN_M6_SPACING   = 0.096
export PDN_M6_PITCH     = 4.32
export PDN_M6_OFFSET    = 1.6

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PLACE_DENSITY    = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
export SCAN_CHAINS      = 8
# First stages of synchronizers, which no chain may end on.
export SCAN_NOT_LAST    = *u_sync*
