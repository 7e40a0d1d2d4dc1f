# ======================================================================
# config.mk : rqp_part design configuration by flow stage
# ======================================================================

PART_FLOW_DIR          := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PART_ROOT              := $(abspath $(PART_FLOW_DIR)/../..)

export DESIGN_NAME      = rqp_part
export PLATFORM         = asap7

# ----------------------------------------------------------------------
# Libraries and constraints
# ----------------------------------------------------------------------
# LVT is the base threshold and gives taps, ties and fill. RVT and SLVT
# stand beside it for repair and recovery.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = ss ff
export SRAM_LIB         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SS_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FF_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export TT_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)
export ADDITIONAL_LIBS  = $(SRAM_LIB)
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export GDS_ALLOW_EMPTY  = fakeram_256x128

export SDC_FILE         = $(PART_ROOT)/constraints/rqp_part.func.sdc
# The flow drops SDC_FILE after synthesis, so later stages read both
# modes under these names.
export FUNC_SDC         = $(SDC_FILE)
export SHIFT_SDC        = $(PART_ROOT)/constraints/rqp_part.shift.sdc
export SYNTH_NETLIST_FILES = $(OBJECTS_DIR)/synth/rqp_part.v

# Repair must not bring flops without a scan twin, clock gates or the
# fractional sizes that the platform bars. The platform sets this list
# after the design, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDF* ICG*

export ROUTER_HOOKS     = $(PART_ROOT)/tools/router_hooks.tcl
export PART_SCRIPTS     = $(PART_FLOW_DIR)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The outline is that of doc/floorplan.rst: 24 band periods high, and as
# wide as the synthesized cells need at 50% of the area free of macros
# and halos, in steps of eight sites. Taps and placement repair then
# bring the placed share to 52%.
export DIE_AREA         = 0 0 129.168 103.68
export CORE_AREA        = 0 0 129.168 103.68
export PLACED_UTILIZATION = 52
export MACRO_HALO       = 1.5
export MACRO_PLACE_HALO = 1.5 1.5
export MACRO_BAND       = 14
# Channel widths between the SRAMs, as shares of the free width: the
# token pair (normalizer, maximum, quantizer), the coefficient pair
# (MAC lanes), and control, converter and port registers at the pin edge.
export CHANNEL_SHARES   = 0.24 0.40 0.36
export TAP_DISTANCE     = 25

# Reserved M6 bands for the array's operand buses, as in
# flow/common/m6_bands.tcl. Each period of 32 rows (135 M6 tracks) holds
# one band of 45 tracks at its centre.
export M6_BAND_PERIOD   = 8.64
export M6_BAND_HEIGHT   = 2.88

export FASTROUTE_TCL    = $(PART_FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL    = $(PART_FLOW_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW_DIR)/macros.tcl
export TAPCELL_TCL      = $(PART_FLOW_DIR)/tapcell.tcl

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
export PDN_TCL          = $(PART_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL     = $(PART_FLOW_DIR)/pdn_pins.tcl
export PDN_M5_WIDTH     = 0.12
export PDN_M5_SPACING   = 0.072
export PDN_M5_PITCH     = 2.7
export PDN_M5_OFFSET    = 0.3
# Two strap pairs per band period, at 1.936 and 6.256 um into it, both
# clear of the bands by more than the wide-metal spacing.
export PDN_M6_WIDTH     = 0.288
export PDN_M6_SPACING   = 0.096
export PDN_M6_PITCH     = 4.32
export PDN_M6_OFFSET    = 1.936

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PLACE_DENSITY    = 0.62
# Timing-driven placement is asked for by argument, because the flow
# strips every synthesis buffer first when GPL_TIMING_DRIVEN is set.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -timing_driven
# Every switching port meets one buffer and no other logic. This one
# drives the 12 fF of M4 to the spine register within the port budget.
export PORT_BUFFER      = BUFx4_ASAP7_75t_L
export BUFFER_PORTS_ARGS = -buffer_cell $(PORT_BUFFER)
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW_DIR)/place_global.tcl
export PRE_DETAIL_PLACE_TCL = $(PART_FLOW_DIR)/../common/spare_padding.tcl
export POST_RESIZE_TCL  = $(PART_FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PART_FLOW_DIR)/place_results.tcl

# Spare cells, about 1% of the partition's cells (doc/floorplan.rst).
export SPARE_ISLANDS    = 19
export SPARE_PADDING    = 2
# The islands' clock gates stand on clk through placement, so that the
# placed netlist's spare flops have a clock for the equivalence proof.
# cts_pre.tcl takes them off before the tree is built, and they join its
# leaves after it (flow/common/spare_clocks.tcl), so the builder does not
# see them.
export SPARE_CLOCK      = clk

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
export SCAN_CHAINS      = 8
# First stages of synchronizers and spare flops, which no chain may end on.
export SCAN_NOT_LAST    = *u_sync* spare_i*

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Port budgets follow the built tree, so timing is repaired after the
# tree by the project's script, with the constraints read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL      = $(PART_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL     = $(PART_FLOW_DIR)/cts_post.tcl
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

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
# Times in ps. The hold margin leaves room for extraction after routing
# and for flat timing at the top, where hold inside a block can read a
# few ps worse than in the block alone.
export SETUP_MARGIN     = 10
export HOLD_MARGIN      = 15
export SETUP_SLACK_MARGIN = $(SETUP_MARGIN)
export HOLD_SLACK_MARGIN = $(HOLD_MARGIN)
# Outside delay, in ps, that the flow gives the outputs which the top
# times without a register (modes.tcl). The registers of the first three
# are placed at their pins, PORT_REGISTER_INSET um inside the core, and
# clocked the number of buffers in PORT_CLOCK_LEVELS earlier on their
# branch.
export FAST_OUTPUT_DELAY = 650
export FAST_OUTPUT_PORTS = max_valid quant_valid coef_ready
export PORT_REGISTER_INSET = 1.0
export PORT_CLOCK_LEVELS = max_valid 2 quant_valid 1 coef_ready 2
export PORT_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
# Percent of each slew and capacitance limit kept in hand.
export SLEW_MARGIN      = 15
export CAP_MARGIN       = 10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export ROUTE_ADJUSTMENT = 0.20
# The reserved bands already take a third of M6 out of its capacity, and
# the straps another share, so M6 keeps its remaining tracks.
export ROUTE_ADJUSTMENT_M6 = 0.0
# Decaps by region, in fF, equal to each region's switched capacitance
# per cycle (doc/floorplan.rst), within DECAP_RADIUS um of its cells and
# SPARE_KEEPOUT um clear of the spare islands.
export DECAP_REGIONS    = clock 7360 sram 1440 lanes 7650
export DECAP_LANE_CELLS = u_lane*
export DECAP_RADIUS     = 3
export SPARE_KEEPOUT    = 1
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW_DIR)/route_global_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PART_FLOW_DIR)/route_global_post.tcl
export POST_DETAIL_ROUTE_TCL = $(PART_FLOW_DIR)/route_detail_post.tcl

# Thresholds are recovered on the routed layout down to this setup slack
# at SS, in ps, which keeps the repair margin.
export RECOVER_SLACK    = 15

# ----------------------------------------------------------------------
# Fill, final report and GDS
# ----------------------------------------------------------------------
# Plain fillers only: the kit's decap cells carry M1 obstructions that
# could meet the routed wires. The platform appends decaps of every
# threshold, so the list is overridden.
override export FILL_CELLS = FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL \
                          FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL
export POST_FINAL_REPORT_TCL = $(PART_FLOW_DIR)/final_post.tcl
