# ======================================================================
# flow.mk : partition on the OpenROAD-flow-scripts make flow
# ======================================================================
# The design configuration is not included here, because its exports
# would reach every other flow that this make file starts.

PART_DIR      := build/rqp_part
PART_WORK     := $(abspath $(PART_DIR))
PART_CONFIG   := $(abspath flow/rqp_part/config.mk)
PART_RESULTS  := $(PART_WORK)/results/asap7/rqp_part/base
PART_LOGS     := $(PART_WORK)/logs/asap7/rqp_part/base
PART_REPORTS  := $(PART_WORK)/reports/asap7/rqp_part/base
PART_OBJECTS  := $(PART_WORK)/objects/asap7/rqp_part/base
PART_VIEW_DIR    := $(PART_DIR)/views

PART_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rqp_part.json"))["files"]))')
PART_SDC      := constraints/rqp_part.func.sdc

# The netlist and constraints of synthesis are taken as they stand, so
# that each call starts from the stage whose inputs changed.
PART_FLOW      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) \
                 WORK_HOME=$(PART_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS) OPENROAD_EXE=$(ROUTER_EXE) \
                 -o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc

.PHONY: synth-part floorplan-part place-part cts-part grt-part route-part final-part
.PHONY: views-part image-part clean-part FORCE
.DELETE_ON_ERROR:

define digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# The project's synthesis gives the flow's synthesis result. A new
# netlist drops the flow's first database, so the floorplan reruns.
synth-part: $(PART_RESULTS)/1_2_yosys.v

$(PART_OBJECTS)/synth/inputs.sha: FORCE
	$(call digest,$(PART_RTL) $(PART_SDC) tools/synth.tcl)

$(PART_RESULTS)/1_2_yosys.v: $(PART_OBJECTS)/synth/inputs.sha
	@mkdir -p $(PART_RESULTS) $(PART_LOGS) $(PART_REPORTS)
	$(SYNTH_RUN) rqp_part $(PART_SDC) $(PART_OBJECTS)/synth $(THREADS) $(PART_RTL) 2>&1 \
	  | tee $(PART_LOGS)/1_2_yosys.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/clock_gate_coverage.py $(PART_OBJECTS)/synth/rqp_part.v | tee $(PART_REPORTS)/synth_clock_gates.rpt
	cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc
	rm -f $(PART_RESULTS)/1_synth.odb $(PART_RESULTS)/1_synth.sdc
	cp $(PART_OBJECTS)/synth/rqp_part.v $@

# ----------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------
# Placement runs through detailed placement, then the placed layout is
# held to the floorplan and scan targets. The links keep the placed
# layout where the top flow and the checks read it.
floorplan-part: synth-part
	$(PART_FLOW) floorplan

place-part: synth-part
	$(PART_FLOW) place
	python3 scripts/check_floorplan.py --def $(PART_RESULTS)/3_place.def --config flow/rqp_part/config.mk \
	  --chains 8 | tee $(PART_REPORTS)/3_floorplan_check.rpt; test $${PIPESTATUS[0]} -eq 0
	@mkdir -p $(PART_DIR)/place
	ln -sfn $(PART_RESULTS)/3_place.odb $(PART_DIR)/place/rqp_part.odb
	ln -sfn $(PART_RESULTS)/3_place.def $(PART_DIR)/place/rqp_part.def
	ln -sfn $(PART_RESULTS)/3_place.v $(PART_DIR)/place/rqp_part.v

# ----------------------------------------------------------------------
# Clock tree, routing, final database and GDS
# ----------------------------------------------------------------------
cts-part: place-part
	$(PART_FLOW) cts

grt-part: cts-part
	$(PART_FLOW) grt

route-part: cts-part
	$(PART_FLOW) route

# The links keep the hand-off files where the top flow and the
# project's checks read them.
final-part: route-part
	$(PART_FLOW) finish
	@mkdir -p $(PART_DIR)/final
	ln -sfn $(PART_RESULTS)/6_final.gds $(PART_DIR)/final/rqp_part.gds
	ln -sfn $(PART_RESULTS)/6_final.def $(PART_DIR)/final/rqp_part.def
	ln -sfn $(PART_RESULTS)/6_final.v $(PART_DIR)/final/rqp_part.v
	ln -sfn $(PART_RESULTS)/6_final.spef $(PART_DIR)/final/rqp_part.spef

# A checkout without a routed partition builds it before its views.
$(PART_RESULTS)/6_final.gds:
	$(MAKE) --no-print-directory final-part

# ----------------------------------------------------------------------
# Views for the top: abstract and one timing view a corner
# ----------------------------------------------------------------------
# Each view is written in a session with its corner alone, from the
# constraints without driving cells, which would count into every arc.
PART_VIEW_SCRIPT = $(abspath flow/rqp_part/views.tcl)

views-part: $(PART_VIEW_DIR)/rqp_part.lef $(foreach corner,ss tt ff,$(PART_VIEW_DIR)/rqp_part_$(corner).lib)

$(PART_VIEW_DIR)/rqp_part.sdc: $(PART_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(PART_VIEW_DIR)/rqp_part.lef: $(PART_RESULTS)/6_final.gds flow/rqp_part/views.tcl
	@mkdir -p $(@D)
	$(PART_FLOW) run RUN_SCRIPT=$(PART_VIEW_SCRIPT) RUN_LOG_NAME_STEM=7_view_lef \
	  VIEW_LEF=$(abspath $@) CORNERS=ss
	python3 scripts/check_abstract_outline.py $@ | tee $(@D)/outline.rpt; test $${PIPESTATUS[0]} -eq 0

$(PART_VIEW_DIR)/rqp_part_%.lib: $(PART_RESULTS)/6_final.gds $(PART_VIEW_DIR)/rqp_part.sdc flow/rqp_part/views.tcl
	$(PART_FLOW) run RUN_SCRIPT=$(PART_VIEW_SCRIPT) RUN_LOG_NAME_STEM=7_view_$* \
	  VIEW_SDC=$(abspath $(PART_VIEW_DIR)/rqp_part.sdc) VIEW_LIB=$(abspath $@) CORNERS=$*

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
# The layout is drawn from DEF by the open tool, which cannot read the
# router's database.
PART_PICTURE   = $(PART_FLOW) run OPENROAD_EXE=$(PICTURE_EXE) QT_QPA_PLATFORM=offscreen

image-part: runs/rqp_part.png runs/rqp_part_congestion.png

runs/rqp_part.png: $(PART_RESULTS)/6_final.def flow/rqp_part/picture.tcl
	$(PART_PICTURE) RUN_SCRIPT=$(abspath flow/rqp_part/picture.tcl) RUN_LOG_NAME_STEM=8_picture \
	  LAYOUT_DEF=$< IMAGE=$(abspath $@)

runs/rqp_part_congestion.png: $(PART_RESULTS)/5_1_grt.def flow/rqp_part/congestion.tcl
	$(PART_PICTURE) RUN_SCRIPT=$(abspath flow/rqp_part/congestion.tcl) RUN_LOG_NAME_STEM=8_congestion \
	  LAYOUT_DEF=$< IMAGE=$(abspath $@)

clean-part:
	rm -rf $(PART_DIR)/results $(PART_DIR)/logs $(PART_DIR)/reports $(PART_DIR)/objects
