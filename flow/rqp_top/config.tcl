# ======================================================================
# config.tcl : rqp_top settings of the flow's hook scripts
# ======================================================================

# The make flow's own settings stand in config.mk. These are read by
# the hooks, and the routing layers are repeated from config.mk for the
# floorplan check.

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Spine between the west and east partitions, the corridor of rows
# between the west partitions' pin edges and the reorder-buffer SRAMs,
# and the channel between the north and south rows. The die is derived
# from them by outline.py. Partition origins snap to grids common to
# the rows and the M4 and M6 tracks in y, and to the sites and the M3,
# M5 and M7 tracks in x.
array set ::env {
    SPINE_WIDTH         50
    CORRIDOR_WIDTH      10
    CHANNEL_HEIGHT      10
    PARTITION_GRID_X    1.728
    PARTITION_GRID_Y    0.192
    MACRO_HALO          1.0
    TAP_DISTANCE        25
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
array set ::env {
    MIN_ROUTING_LAYER   M2
    MAX_ROUTING_LAYER   M7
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
# strap.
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
# Clock tree
# ----------------------------------------------------------------------
# Free-running sinks take leaves of at most FREE_LEAF_SINKS sinks,
# FREE_TAP_LEVELS above the clock pin of FREE_TAP_GATE, and each SRAM is
# clocked SRAM_CLOCK_LEVELS above the leaf nearest its pin.
array set ::env {
    PORT_BUFFER         BUFx4_ASAP7_75t_L
    FREE_TAP_GATE       u_root_act.u_icg
    FREE_TAP_LEVELS     2
    FREE_LEAF_SINKS     10
    SRAM_CLOCK_LEVELS   4
    GATE_CELL           ICGx4_ASAP7_75t_SL
}

# Free-running sinks left on the tree builder's chain, at the registers'
# insertion delay: the input ports' handshake flops and port gates, which
# stand on port paths and so must stay near the mean arrival, and whose
# gates take their enables from the ports.
set ::env(TREE_SINKS) {u_act_in.* u_coef_in.*}

# Gates on the early leaves whose registers are clocked late again by a
# chain of at most LATE_GATE_STAGES buffers on their outputs.
set ::env(LATE_GATES) {u_regs.u_gate_handshake.u_icg u_gate_mbist.u_icg}
array set ::env {
    LATE_GATE_BUFFER    BUFx2_ASAP7_75t_L
    LATE_GATE_STAGES    12
}

# Free-running clock buffers from the smallest, each with the largest
# load in fF that it drives within about 45 ps of slew at SS.
set free_clock_sizes {
    BUFx2_ASAP7_75t_L    4
    BUFx4_ASAP7_75t_L   14
    BUFx8_ASAP7_75t_L   24
    BUFx12_ASAP7_75t_L  40
}

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------
# The functional budget of the scan outputs, in ps, the margin that the
# flow adds to it where a partition drives them, and the margin below the
# core inputs' minimum delay.
array set ::env {
    SCAN_OUTPUT_BUDGET  400
    FLAT_OUTPUT_MARGIN  70
    FLAT_INPUT_MARGIN   15
}

# ----------------------------------------------------------------------
# Threshold recovery
# ----------------------------------------------------------------------
# Cells with more setup slack than this, in ps, are tried in RVT after
# global routing, and keep it where the setup margin stays.
array set ::env {
    VT_RECOVERY_SLACK   30
}
