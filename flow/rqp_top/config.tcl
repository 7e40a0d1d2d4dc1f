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
# rows. M8 and M9 straps are as wide as the layers allow (2 um) and
# alternate between VDD and VSS every 3.125 um, because the drop from
# each bump spreads through them alone. M9 pairs are placed on the bump
# columns by pdn.tcl. A bump's landing pad covers BUMP_PAD um of its
# strap, in um.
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
    PDN_M7_PITCH        5.4
    PDN_M7_OFFSET       2.0
    PDN_M8_WIDTH        2.0
    PDN_M8_SPACING      1.125
    PDN_M8_PITCH        6.25
    PDN_M9_WIDTH        2.0
    PDN_M9_SPACING      1.125
    PDN_M9_PITCH        6.25
    BUMP_PITCH          50
    BUMP_PAD            16
    BUMP_FEED_STEP      2
}

# ----------------------------------------------------------------------
# Placement and global routing
# ----------------------------------------------------------------------
array set ::env {
    MIN_ROUTING_LAYER   M2
    MAX_ROUTING_LAYER   M7
    PLACE_DENSITY       0.60
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# The top's own chains take scan_in and scan_out from SCAN_FIRST_PORT
# up. The scan ports are timed against the first clock, and the flops
# of the others join one chain between lockup latches.
array set ::env {
    SCAN_CHAINS         8
    SCAN_FIRST_PORT     32
    SCAN_CLOCKS         {clk pclk}
    SCAN_LOCKUP_CELL    DLLx1_ASAP7_75t_R
}
# First stages of synchronizers as name, first-stage part and the part
# that names the second stage in its place.
set ::env(SCAN_FIRST_STAGES) {
    *_sync.meta*    .meta   .q
    *_reset.stage   .stage  .rst_n_out
}

# ----------------------------------------------------------------------
# Timing corners and modes, from the clock tree on
# ----------------------------------------------------------------------
array set ::env {
    TIMING_CORNERS      {SS FF}
    FUNC_SDC            constraints/rqp_top.func.sdc
    SHIFT_SDC           constraints/rqp_top.shift.sdc
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Clock wires are estimated on M5, where the trunks are routed. Port
# registers may lie at most 30 ps from the mean arrival, in ps. The core
# reset synchronizer is clocked EARLY_CLOCK_LEVELS above its leaf.
array set ::env {
    CTS_WIRE_LAYER      M5
    CTS_ROOT_BUFFER     BUFx16f_ASAP7_75t_L
    CTS_BUFFERS         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    CTS_MAX_SKEW        25
    CTS_NDR             root_only
    PORT_BUFFER         BUFx4_ASAP7_75t_L
    EARLY_CLOCK_FLOPS   u_core_reset.*
    EARLY_CLOCK_LEVELS  4
}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
# In ps. The hold margin covers extraction after routing and the flat
# timing across the partitions, which reads a few ps worse.
array set ::env {
    SETUP_MARGIN        10
    HOLD_MARGIN         15
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
# The reserved M6 bands are obstructions, so M6 keeps what is left.
array set ::env {
    ROUTE_ADJUSTMENT    0.20
    ROUTE_ADJUSTMENT_M6 0.0
}

# ----------------------------------------------------------------------
# Fill and GDS
# ----------------------------------------------------------------------
# The kit ships no layout of its SRAM, which stays an empty cell, and
# the partition's layout is merged in from its own GDS.
array set ::env {
    FILL_CELLS          {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                         FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
    GDS_EMPTY_CELLS     {fakeram_256x128|rqp_part}
}
