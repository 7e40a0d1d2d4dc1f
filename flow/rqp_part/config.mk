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
export FUNC_SDC         = $(SDC_FILE)
export SHIFT_SDC        = constraints/rqp_part.shift.sdc
# Corners that the layout is timed and repaired at, from placement on.
export TIMING_CORNERS   = SS FF

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Standard cells over the core area free of macros and halos, in percent.
# The core is sized from the synthesized cells alone. Taps and placement
# repair add about two points, so sizing at 50% places at the 52% target.
export CORE_UTILIZATION = 50
export PLACED_UTILIZATION = 52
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

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree's trunks are routed,
# in place of the platform's average of all layers.
export CTS_WIRE_LAYER   = M5
export CTS_ROOT_BUFFER  = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Bound on the tree's skew, in ps. Port registers may lie at most 5% of
# the period (44 ps) from the mean arrival.
export CTS_MAX_SKEW     = 25
export CTS_NDR          = root_only
# Each SRAM's own clock buffer, which drives its 25 fF clock pin.
export CTS_SRAM_BUFFER  = BUFx8_ASAP7_75t_L
# Drives the 12 fF of M4 to the spine register within the port budget.
export PORT_BUFFER      = BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
# Times in ps. The hold margin leaves room for extraction after routing
# and for flat timing at the top, where hold inside a block can read a
# few ps worse than in the block alone.
export SETUP_MARGIN     = 10
export HOLD_MARGIN      = 15
# Percent of each slew and capacitance limit kept in hand after timing repair.
export SLEW_MARGIN      = 15
export CAP_MARGIN       = 10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export ROUTE_ADJUSTMENT = 0.20
# The reserved bands already take a third of M6 out of its capacity, and
# the straps another share, so M6 keeps its remaining tracks.
export ROUTE_ADJUSTMENT_M6 = 0.0

# ----------------------------------------------------------------------
# Fill and GDS
# ----------------------------------------------------------------------
export FILL_CELLS       = FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL \
                          FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL
# The kit ships no layout of its SRAM, which stays an empty cell.
export GDS_ALLOW_EMPTY  = fakeram_256x128
