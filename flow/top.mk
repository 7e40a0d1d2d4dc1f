# ======================================================================
# top.mk : top synthesis, partition views and layout to GDS
# ======================================================================

include tools/top.mk

TOP_DIR       := build/rqp_top
TOP_FLOW      := flow/rqp_top
TOP_SDC       := constraints/rqp_top.func.sdc
TOP_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SCRIPTS   := $(TOP_FLOW)/config.tcl $(TOP_FLOW)/load.tcl flow/common/m6_bands.tcl
TOP_THREADS   ?= 4

# The partition stands at the top as its abstract, timing views and GDS
# from its routed layout. They are named by their full path, which no
# rule of the partition flow matches, so a top run takes them as they
# stand and never starts the partition's own flow. make views-part
# refreshes them. PART_VIEWS=$(TOP_DIR)/abstract takes the abstract of
# the placed partition instead, which make abstract-part writes.
PART_VIEWS    ?= $(abspath build/rqp_part/views)
PART_LEF      := $(PART_VIEWS)/rqp_part.lef
PART_LIB_SS   := $(PART_VIEWS)/rqp_part_ss.lib
PART_LIB_TT   := $(PART_VIEWS)/rqp_part_tt.lib
PART_LIB_FF   := $(PART_VIEWS)/rqp_part_ff.lib
PART_GDS      := $(abspath build/rqp_part/final/rqp_part.gds)

PART_PLACED   := $(abspath build/rqp_part/place/rqp_part.odb)
PART_SDC      := constraints/rqp_part.func.sdc
PLACED_VIEWS  := $(TOP_DIR)/abstract

TOP_ENV        = RESULTS_DIR=$(@D) STAGE_HOOKS=tools/router_hooks.tcl PARTITION_LEF=$(PART_LEF) PARTITION_LIB=$(PART_LIB_SS) \
                 PARTITION_LIB_SS=$(PART_LIB_SS) PARTITION_LIB_FF=$(PART_LIB_FF)

# Every session of the top runs on its own share of the machine.
$(TOP_DIR)/%: THREADS = $(TOP_THREADS)

.PHONY: synth-top abstract-part floorplan-top place-top image-top clean-top
.PHONY: cts-top route-top final-top

synth-top:     $(TOP_DIR)/synth/rqp_top.v
abstract-part: $(addprefix $(PLACED_VIEWS)/,rqp_part.lef rqp_part_ss.lib rqp_part_tt.lib rqp_part_ff.lib)
floorplan-top: $(TOP_DIR)/floorplan/floorplan.odb
place-top:     $(TOP_DIR)/place/check_place.txt
image-top:     $(TOP_DIR)/place/rqp_top.png
cts-top:       $(TOP_DIR)/cts/rqp_top.odb
route-top:     $(TOP_DIR)/route/rqp_top.odb
final-top:     $(TOP_DIR)/final/rqp_top.gds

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
$(PLACED_VIEWS)/rqp_part.sdc: $(PART_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(PLACED_VIEWS)/rqp_part.lef $(PLACED_VIEWS)/rqp_part_ss.lib &: $(PART_PLACED) $(PLACED_VIEWS)/rqp_part.sdc $(TOP_FLOW)/abstract.tcl $(TOP_SCRIPTS)
	ABSTRACT_DB=$(PART_PLACED) ABSTRACT_SDC=$(PLACED_VIEWS)/rqp_part.sdc \
	  ABSTRACT_CORNER=SS ABSTRACT_LEF=$(PLACED_VIEWS)/rqp_part.lef ABSTRACT_LIB=$(PLACED_VIEWS)/rqp_part_ss.lib \
	  $(ROUTER_RUN) $(TOP_FLOW)/abstract.tcl 2>&1 | tee $(TOP_DIR)/abstract/abstract_ss.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(PLACED_VIEWS)/rqp_part_%.lib: $(PART_PLACED) $(PLACED_VIEWS)/rqp_part.sdc $(TOP_FLOW)/abstract.tcl $(TOP_SCRIPTS)
	ABSTRACT_DB=$(PART_PLACED) ABSTRACT_SDC=$(PLACED_VIEWS)/rqp_part.sdc \
	  ABSTRACT_CORNER=$$(echo $* | tr a-z A-Z) ABSTRACT_LIB=$@ \
	  $(ROUTER_RUN) $(TOP_FLOW)/abstract.tcl 2>&1 | tee $(TOP_DIR)/abstract/abstract_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Floorplan, SRAMs, reserved tracks, power grid and pins
# ----------------------------------------------------------------------
$(TOP_DIR)/floorplan/floorplan.odb: $(TOP_DIR)/synth/rqp_top.v $(PART_LEF) $(TOP_SCRIPTS) \
  $(addprefix $(TOP_FLOW)/,floorplan.tcl partitions.tcl macros.tcl blockages.tcl pdn.tcl pins.tcl scan.tcl)
	@mkdir -p $(@D)
	$(TOP_ENV) TOP_NETLIST=$< \
	  $(ROUTER_RUN) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Placement, global route and the check after global placement
# ----------------------------------------------------------------------
$(TOP_DIR)/place/placed.odb: $(TOP_DIR)/floorplan/floorplan.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_FLOW)/place.tcl \
  $(TOP_FLOW)/scan.tcl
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

# ----------------------------------------------------------------------
# Clock trees and repair in every scene
# ----------------------------------------------------------------------
TOP_TIMING    := $(TOP_FLOW)/config.tcl $(TOP_FLOW)/scenes.tcl \
                 constraints/rqp_top.func.sdc constraints/rqp_top.shift.sdc \
                 $(PART_LIB_SS) $(PART_LIB_FF)

$(TOP_DIR)/cts/rqp_top.odb: $(TOP_DIR)/place/placed.odb $(TOP_TIMING) $(TOP_FLOW)/cts.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) PLACE_DB=$< \
	  $(ROUTER_RUN) $(TOP_FLOW)/cts.tcl 2>&1 | tee $(@D)/cts.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Global route, repair, detailed route
# ----------------------------------------------------------------------
$(TOP_DIR)/route/rqp_top.odb: $(TOP_DIR)/cts/rqp_top.odb $(TOP_TIMING) $(TOP_FLOW)/route.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) CTS_DB=$< \
	  $(ROUTER_RUN) $(TOP_FLOW)/route.tcl 2>&1 | tee $(@D)/route.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Antennas, fill, final database, netlist and merged GDS
# ----------------------------------------------------------------------
$(TOP_DIR)/final/rqp_top_cells.gds: $(TOP_DIR)/route/rqp_top.odb $(TOP_TIMING) $(TOP_FLOW)/finish.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) ROUTE_DB=$< \
	  $(ROUTER_RUN) $(TOP_FLOW)/finish.tcl 2>&1 | tee $(@D)/finish.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_DIR)/final/rqp_top.gds: $(TOP_DIR)/final/rqp_top_cells.gds $(PART_GDS) $(TOP_FLOW)/merge_gds.py
	python3 $(TOP_FLOW)/merge_gds.py --top $< --block $(PART_GDS) --cell rqp_top --out $@ \
	  2>&1 | tee $(@D)/merge.log; test $${PIPESTATUS[0]} -eq 0

clean-top:
	rm -rf $(addprefix $(TOP_DIR)/,synth floorplan place cts route final)

# ----------------------------------------------------------------------
# Abstract of the top
# ----------------------------------------------------------------------
.PHONY: abstract-top
abstract-top: $(TOP_DIR)/views/rqp_top.lef

$(TOP_DIR)/views/rqp_top.lef: $(TOP_DIR)/final/rqp_top.gds $(TOP_FLOW)/abstract_top.tcl $(TOP_FLOW)/abstract_bands.py
	@mkdir -p $(@D)
	FINAL_DB=$(TOP_DIR)/final/rqp_top.odb VIEW_LEF=$(@D)/rqp_top_closed.lef \
	  $(ROUTER_RUN) $(TOP_FLOW)/abstract_top.tcl 2>&1 | tee $(@D)/abstract.log; test $${PIPESTATUS[0]} -eq 0
	python3 $(TOP_FLOW)/abstract_bands.py --def $(TOP_DIR)/final/rqp_top.def \
	  --lef $(@D)/rqp_top_closed.lef --out $@ | tee $(@D)/bands.rpt; test $${PIPESTATUS[0]} -eq 0
