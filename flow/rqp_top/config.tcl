# ======================================================================
# config.tcl : rqp_top layout settings by stage
# ======================================================================

# The partition's settings share many of these names and reach every
# session through make's environment, so each stage of the top sources
# this file first and sets every value that it reads.
array set ::env [list \
    DESIGN_NAME         rqp_top \
    PLATFORM_DIR        $::env(FLOW_HOME)/platforms/asap7 \
]

# ----------------------------------------------------------------------
# Libraries and constraints
# ----------------------------------------------------------------------
array set ::env {
    LIB_CORNER          SS
    LIB_VTS             {LVT RVT SLVT}
    SDC_FILE            constraints/rqp_top.func.sdc
}
# The same bars as in synthesis, so that every flop keeps a scan twin.
set ::env(DONT_USE_CELLS) {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF*
}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Spine between the west and east partitions, the corridor of rows
# between the west partitions' pin edges and the reorder-buffer SRAMs,
# and the channel between the north and south rows.
# Partition origins snap to grids common to the rows and the M4 and M6
# tracks in y, and to the sites and the M3, M5 and M7 tracks in x.
array set ::env {
    PLACE_SITE          asap7sc7p5t
    SPINE_WIDTH         50
    CORRIDOR_WIDTH      10
    CHANNEL_HEIGHT      10
    PARTITION_GRID_X    1.728
    PARTITION_GRID_Y    0.192
    MACRO_HALO          1.0
    TAP_CELL_NAME       TAPCELL_ASAP7_75t_L
    TAP_DISTANCE        25
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# PIN_EDGE_MARGIN keeps pins clear of block corners.
array set ::env {
    PIN_HOR_LAYERS      {M4 M6}
    PIN_VER_LAYERS      {M5 M7}
    PIN_TRACK_SPACING   2
    PIN_LENGTH          0.4
    PIN_EDGE_MARGIN     0.3
}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
# M6 has one strap pair per band period, in the free tracks of both
# rows. M9 pairs are placed on the bump columns by pdn.tcl.
array set ::env {
    PDN_M5_WIDTH        0.12
    PDN_M5_SPACING      0.072
    PDN_M5_PITCH        5.4
    PDN_M6_WIDTH        0.288
    PDN_M6_SPACING      0.096
    PDN_M6_PITCH        8.64
    PDN_M6_OFFSET       1.6
    PDN_M7_WIDTH        0.544
    PDN_M7_SPACING      0.128
    PDN_M7_PITCH        10.8
    PDN_M7_OFFSET       2.0
    PDN_M8_WIDTH        1.6
    PDN_M8_SPACING      1.6
    PDN_M8_PITCH        12.5
    PDN_M9_WIDTH        1.6
    PDN_M9_SPACING      1.6
    PDN_M9_PITCH        25
    BUMP_PITCH          50
}

# ----------------------------------------------------------------------
# Placement and global routing
# ----------------------------------------------------------------------
array set ::env {
    MIN_ROUTING_LAYER   M2
    MAX_ROUTING_LAYER   M7
    PLACE_DENSITY       0.60
}
