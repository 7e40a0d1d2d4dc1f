# ======================================================================
# top.mk : top synthesis, partition views and layout to placement
# ======================================================================

include tools/top.mk

TOP_DIR       := build/rqp_top
TOP_FLOW      := flow/rqp_top
TOP_SDC       := constraints/rqp_top.func.sdc
TOP_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SCRIPTS   := $(TOP_FLOW)/config.tcl $(TOP_FLOW)/load.tcl flow/common/m6_bands.tcl
TOP_THREADS   ?= 4

# Views of the placed partition that stand for it at the top. The placed
# partition is named by its full path, which no rule of the partition flow
# matches, so a top run takes it as it stands and never starts the
# partition's own placement. make place-part refreshes it.
PART_PLACED   := $(abspath build/rqp_part/place/rqp_part.odb)
PART_SDC      := constraints/rqp_part.func.sdc
PART_LEF      := $(TOP_DIR)/abstract/rqp_part.lef
PART_LIB_SS   := $(TOP_DIR)/abstract/rqp_part_ss.lib
PART_LIB_TT   := $(TOP_DIR)/abstract/rqp_part_tt.lib
PART_LIB_FF   := $(TOP_DIR)/abstract/rqp_part_ff.lib

TOP_ENV        = RESULTS_DIR=$(@D) PARTITION_LEF=$(PART_LEF) PARTITION_LIB=$(PART_LIB_SS)

# Every session of the top runs on its own share of the machine.
$(TOP_DIR)/%: THREADS = $(TOP_THREADS)

.PHONY: synth-top abstract-part floorplan-top place-top image-top clean-top

synth-top:     $(TOP_DIR)/synth/rqp_top.v
abstract-part: $(PART_LEF) $(PART_LIB_SS) $(PART_LIB_TT) $(PART_LIB_FF)
floorplan-top: $(TOP_DIR)/floorplan/floorplan.odb
place-top:     $(TOP_DIR)/place/check_place.txt
image-top:     $(TOP_DIR)/place/rqp_top.png

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
$(TOP_DIR)/synth/rqp_top.v: $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(wildcard $(PART_LIB_SS))
	@mkdir -p $(@D)
	$(SYNTH_TOP_RUN) $(TOP_SDC) $(@D) $(TOP_THREADS) '$(wildcard $(PART_LIB_SS))' $(TOP_RTL) 2>&1 \
	  | tee $(@D)/synth.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------
# The timing views are written one corner a session, from the
# partition's SDC without its driving cells, which would otherwise count
# into every arc.
$(TOP_DIR)/abstract/rqp_part.sdc: $(PART_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(PART_LEF) $(PART_LIB_SS) &: $(PART_PLACED) $(TOP_DIR)/abstract/rqp_part.sdc $(TOP_FLOW)/abstract.tcl $(TOP_SCRIPTS)
	ABSTRACT_DB=$(PART_PLACED) ABSTRACT_SDC=$(TOP_DIR)/abstract/rqp_part.sdc \
	  ABSTRACT_CORNER=SS ABSTRACT_LEF=$(PART_LEF) ABSTRACT_LIB=$(PART_LIB_SS) \
	  $(ROUTER_RUN) $(TOP_FLOW)/abstract.tcl 2>&1 | tee $(TOP_DIR)/abstract/abstract_ss.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(TOP_DIR)/abstract/rqp_part_%.lib: $(PART_PLACED) $(TOP_DIR)/abstract/rqp_part.sdc $(TOP_FLOW)/abstract.tcl $(TOP_SCRIPTS)
	ABSTRACT_DB=$(PART_PLACED) ABSTRACT_SDC=$(TOP_DIR)/abstract/rqp_part.sdc \
	  ABSTRACT_CORNER=$$(echo $* | tr a-z A-Z) ABSTRACT_LIB=$@ \
	  $(ROUTER_RUN) $(TOP_FLOW)/abstract.tcl 2>&1 | tee $(TOP_DIR)/abstract/abstract_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Floorplan, SRAMs, reserved tracks, power grid and pins
# ----------------------------------------------------------------------
$(TOP_DIR)/floorplan/floorplan.odb: $(TOP_DIR)/synth/rqp_top.v $(PART_LEF) $(TOP_SCRIPTS) \
  $(addprefix $(TOP_FLOW)/,floorplan.tcl partitions.tcl macros.tcl blockages.tcl pdn.tcl pins.tcl)
	@mkdir -p $(@D)
	$(TOP_ENV) TOP_NETLIST=$< \
	  $(ROUTER_RUN) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Placement, global route and the check after global placement
# ----------------------------------------------------------------------
$(TOP_DIR)/place/placed.odb: $(TOP_DIR)/floorplan/floorplan.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_FLOW)/place.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) FLOORPLAN_DB=$< \
	  $(ROUTER_RUN) $(TOP_FLOW)/place.tcl 2>&1 | tee $(@D)/place.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_DIR)/place/check_place.txt: $(TOP_DIR)/place/placed.odb $(TOP_FLOW)/check.tcl
	$(TOP_ENV) \
	  $(ROUTER_RUN) $(TOP_FLOW)/check.tcl 2>&1 | tee $(@D)/check.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
$(TOP_DIR)/place/rqp_top.png: $(TOP_DIR)/place/placed.odb $(TOP_FLOW)/image.tcl
	$(TOP_ENV) IMAGE_DEF=$(@D)/placed.def IMAGE_PNG=$@ IMAGE_WIDTH=600 \
	  $(PICTURE_RUN) $(TOP_FLOW)/image.tcl 2>&1 | tee $(@D)/image.log

clean-top:
	rm -rf $(TOP_DIR)/synth $(TOP_DIR)/floorplan $(TOP_DIR)/place
