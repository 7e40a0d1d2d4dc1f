# ======================================================================
# config.mk : rqp_top design settings for the make flow
# ======================================================================

TOP_FLOW_DIR   := $(abspath $(dir $(DESIGN_CONFIG)))
TOP_ROOT       := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = rqp_top
export PLATFORM        = asap7
export ASAP7_USE_VT    = LVT RVT SLVT

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------
# The partition stands at the top as its abstract, its timing view of
# each corner and its GDS, all from its routed layout.
PART_VIEWS     ?= $(TOP_ROOT)/build/rqp_part/views
PART_GDS       ?= $(TOP_ROOT)/build/rqp_part/final/rqp_part.gds
export PART_LEF = $(PART_VIEWS)/rqp_part.lef
SRAM_LEF        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# The synthesis result, 1_2_yosys.v, is made by flow/top.mk.
export SDC_FILE        = $(TOP_ROOT)/constraints/rqp_top.func.sdc
export SHIFT_SDC       = $(TOP_ROOT)/constraints/rqp_top.shift.sdc
export FUNC_SDC        = $(SDC_FILE)

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------
# Setup is judged at SS and hold at SS and FF. The SRAM has a typical
# view only, which both corners take with the derate of the constraints.
export CORNER          = WC
export CORNERS         = ss ff
export SS_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PART_VIEWS)/rqp_part_ss.lib
export FF_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PART_VIEWS)/rqp_part_ff.lib
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PART_VIEWS)/rqp_part_ss.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(PART_LEF)
export ADDITIONAL_GDS  = $(PART_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# Clock wires are estimated on M5, where the trunks are routed.
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/wire_rc.tcl

# ----------------------------------------------------------------------
# Floorplan, partitions, SRAMs, taps, grid and pins
# ----------------------------------------------------------------------
export DIE_AREA       := $(shell python3 $(TOP_FLOW_DIR)/outline.py --lef $(PART_LEF) die)
export CORE_AREA      := $(shell python3 $(TOP_FLOW_DIR)/outline.py --lef $(PART_LEF) core)
export PLACE_SITE      = asap7sc7p5t
export FOOTPRINT_TCL   = $(TOP_FLOW_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
# Rows are cut 1 um around every block by the tap step. The macro
# placer's halo would keep cells out of the 10 um channels and corridor.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL     = $(TOP_FLOW_DIR)/tapcell.tcl
export TAP_CELL_NAME   = TAPCELL_ASAP7_75t_L
export PRE_PDN_TCL     = $(TOP_FLOW_DIR)/blockages.tcl
export PDN_TCL         = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL    = $(TOP_FLOW_DIR)/post_pdn.tcl
export FASTROUTE_TCL   = $(TOP_FLOW_DIR)/fastroute.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PLACE_DENSITY   = 0.60
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/post_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/../common/spare_padding.tcl

# Spare cells, about 1% of the top's cells (doc/floorplan.rst).
export SPARE_ISLANDS   = 11
export SPARE_PADDING   = 2
# The islands' clock gates join the tree after it is built
# (flow/common/spare_clocks.tcl), so the builder does not see them.
export SPARE_CLOCK     =

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------
# The stock repair after the tree is left out, because the port budgets
# count from the built tree only once the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL     = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL    = $(TOP_FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST    = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# In ps. Hold keeps a few ps for extraction after routing and for flat
# timing across the partitions. The repair after detailed routing reads
# the first two, which the flow keeps in every stage.
export SETUP_MARGIN       = 10
export HOLD_MARGIN        = 5
export SETUP_SLACK_MARGIN = $(SETUP_MARGIN)
export HOLD_SLACK_MARGIN  = $(HOLD_MARGIN)

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
# Decaps by region, in fF, equal to each region's switched capacitance
# per cycle (doc/floorplan.rst), within DECAP_RADIUS um of its cells and
# SPARE_KEEPOUT um clear of the spare islands.
export DECAP_REGIONS   = clock 860 sram 100
export DECAP_LANE_CELLS =
export DECAP_RADIUS    = 3
export SPARE_KEEPOUT   = 1
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL  = $(TOP_FLOW_DIR)/pre_drt.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_drt.tcl

# ----------------------------------------------------------------------
# Fill, final reports and GDS
# ----------------------------------------------------------------------
# Plain fillers only, because the kit's decap cells carry M1
# obstructions that could meet routed wires.
export FILL_CELLS      = FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL \
                         FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW_DIR)/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/post_final.tcl

# The drop is judged at sign-off from the bumps, which the flow's own
# analysis cannot feed.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
