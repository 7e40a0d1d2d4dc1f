# ======================================================================
# flow.mk : partition flow from synthesis to GDS and views
# ======================================================================
# Each stage depends on a digest of its inputs, which is rewritten only
# when their content changes, so a stage reruns when an input changed
# and not when a file was merely touched.

PART_DIR      := build/rqp_part
PART_FLOW     := flow/rqp_part
include $(PART_FLOW)/config.mk

PART_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rqp_part.json"))["files"]))')
PART_HOOKS    := tools/router_hooks.tcl
PART_ENV       = FLOW_DIR=$(PART_FLOW) STAGE_DIR=$(@D) STAGE_HOOKS=$(PART_HOOKS)

.PHONY: synth-part floorplan-part place-part image-part clean-part FORCE
.PHONY: cts-part route-part final-part views-part
.DELETE_ON_ERROR:

synth-part:     $(PART_DIR)/synth/rqp_part.v
floorplan-part: $(PART_DIR)/floorplan/rqp_part.odb
place-part:     $(PART_DIR)/place/rqp_part.odb
image-part:     $(PART_DIR)/place/rqp_part.png
cts-part:       $(PART_DIR)/cts/rqp_part.odb
route-part:     $(PART_DIR)/route/rqp_part.odb
final-part:     $(PART_DIR)/final/rqp_part.gds
views-part:     $(PART_DIR)/views/rqp_part.lef $(foreach corner,ss tt ff,$(PART_DIR)/views/rqp_part_$(corner).lib)

# Scripts that every stage from the clock tree on sources.
PART_TIMING   := $(PART_FLOW)/corners.tcl $(PART_FLOW)/modes.tcl $(PART_FLOW)/reports.tcl \
                 $(PART_HOOKS) $(FUNC_SDC) $(SHIFT_SDC)

# The GDS holds the kit's cell layouts under the routed top.
PART_KIT      := $(FLOW_HOME)/platforms/asap7
PART_STREAM    = python3 $(PART_FLOW)/stream.py --top rqp_part --tech $(PART_KIT)/KLayout/asap7.lyt \
                 --lef $(PART_KIT)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PART_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PART_KIT)/lef/fakeram_256x128.lef \
                 --cells $(foreach vt,L R SL,$(PART_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                 --empty '$(GDS_ALLOW_EMPTY)'

define digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
$(PART_DIR)/synth/inputs.sha: FORCE
	$(call digest,$(PART_RTL) $(SDC_FILE) tools/synth.tcl)

$(PART_DIR)/synth/rqp_part.v: $(PART_DIR)/synth/inputs.sha
	$(SYNTH_RUN) rqp_part $(SDC_FILE) $(@D) $(THREADS) $(PART_RTL) 2>&1 | tee $(@D)/synth.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/clock_gate_coverage.py $@ | tee $(@D)/clock_gates.rpt

# ----------------------------------------------------------------------
# Floorplan, macros, pins, power grid and scan flops
# ----------------------------------------------------------------------
$(PART_DIR)/floorplan/inputs.sha: FORCE | $(PART_DIR)/synth/rqp_part.v
	$(call digest,$(PART_DIR)/synth/rqp_part.v $(PART_FLOW)/config.mk $(PART_FLOW)/load.tcl \
	  $(PART_FLOW)/floorplan.tcl $(PART_FLOW)/macros.tcl $(PART_FLOW)/bands.tcl \
	  $(PART_FLOW)/pins.tcl $(PART_FLOW)/pdn.tcl $(PART_FLOW)/scan.tcl)

$(PART_DIR)/floorplan/rqp_part.odb: $(PART_DIR)/floorplan/inputs.sha
	$(PART_ENV) NETLIST=$(PART_DIR)/synth/rqp_part.v \
	  $(ROUTER_RUN) $(PART_FLOW)/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Global placement, chains, check, detailed placement
# ----------------------------------------------------------------------
$(PART_DIR)/place/inputs.sha: FORCE | $(PART_DIR)/floorplan/rqp_part.odb
	$(call digest,$(PART_DIR)/floorplan/rqp_part.odb $(PART_FLOW)/config.mk $(PART_FLOW)/load.tcl \
	  $(PART_FLOW)/place.tcl $(PART_FLOW)/scan.tcl $(PART_FLOW)/check_global.tcl $(SDC_FILE))

$(PART_DIR)/place/rqp_part.odb: $(PART_DIR)/place/inputs.sha
	$(PART_ENV) FLOORPLAN_DB=$(PART_DIR)/floorplan/rqp_part.odb \
	  $(ROUTER_RUN) $(PART_FLOW)/place.tcl 2>&1 | tee $(@D)/place.log; test $${PIPESTATUS[0]} -eq 0
	$(PART_ENV) GLOBAL_DB=$(@D)/rqp_part_global.odb \
	  $(ROUTER_RUN) $(PART_FLOW)/check_global.tcl 2>&1 | tee $(@D)/check_global.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/check_floorplan.py --def $(@D)/rqp_part.def --config $(PART_FLOW)/config.mk \
	  --chains $(SCAN_CHAINS) | tee $(@D)/check_floorplan.rpt; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
$(PART_DIR)/place/rqp_part.png: $(PART_DIR)/place/rqp_part.odb $(PART_FLOW)/picture.tcl
	$(PART_ENV) LAYOUT_DEF=$(@D)/rqp_part.def IMAGE=$@ \
	  $(PICTURE_RUN) $(PART_FLOW)/picture.tcl 2>&1 | tee $(@D)/picture.log

# ----------------------------------------------------------------------
# Clock tree and repair at every scene
# ----------------------------------------------------------------------
$(PART_DIR)/cts/inputs.sha: FORCE | $(PART_DIR)/place/rqp_part.odb
	$(call digest,$(PART_DIR)/place/rqp_part.odb $(PART_FLOW)/config.mk $(PART_TIMING) $(PART_FLOW)/cts.tcl)

$(PART_DIR)/cts/rqp_part.odb: $(PART_DIR)/cts/inputs.sha
	$(PART_ENV) PLACE_DB=$(PART_DIR)/place/rqp_part.odb \
	  $(ROUTER_RUN) $(PART_FLOW)/cts.tcl 2>&1 | tee $(@D)/cts.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Global route, repair, detailed route
# ----------------------------------------------------------------------
$(PART_DIR)/route/inputs.sha: FORCE | $(PART_DIR)/cts/rqp_part.odb
	$(call digest,$(PART_DIR)/cts/rqp_part.odb $(PART_FLOW)/config.mk $(PART_TIMING) $(PART_FLOW)/route.tcl)

$(PART_DIR)/route/rqp_part.odb: $(PART_DIR)/route/inputs.sha
	$(PART_ENV) CTS_DB=$(PART_DIR)/cts/rqp_part.odb \
	  $(ROUTER_RUN) $(PART_FLOW)/route.tcl 2>&1 | tee $(@D)/route.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Antennas, fill, supplies, final database, netlist, parasitics, GDS
# ----------------------------------------------------------------------
$(PART_DIR)/final/inputs.sha: FORCE | $(PART_DIR)/route/rqp_part.odb
	$(call digest,$(PART_DIR)/route/rqp_part.odb $(PART_FLOW)/config.mk $(PART_TIMING) \
	  $(PART_FLOW)/finish.tcl $(PART_FLOW)/stream.py)

$(PART_DIR)/final/rqp_part.gds: $(PART_DIR)/final/inputs.sha
	$(PART_ENV) ROUTE_DB=$(PART_DIR)/route/rqp_part.odb \
	  $(ROUTER_RUN) $(PART_FLOW)/finish.tcl 2>&1 | tee $(@D)/finish.log; test $${PIPESTATUS[0]} -eq 0
	$(PART_STREAM) --def $(@D)/rqp_part.def --out $@ 2>&1 | tee $(@D)/stream.log; test $${PIPESTATUS[0]} -eq 0
	$(PART_ENV) LAYOUT_DEF=$(@D)/rqp_part.def IMAGE=$(@D)/rqp_part.png \
	  $(PICTURE_RUN) $(PART_FLOW)/picture.tcl 2>&1 | tee $(@D)/picture.log

# ----------------------------------------------------------------------
# Views for the top: abstract and one timing view a corner
# ----------------------------------------------------------------------
# Each view is written in a session with its corner alone, from the
# constraints without driving cells, which would count into every arc.
$(PART_DIR)/views/rqp_part.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(PART_DIR)/views/rqp_part.lef: $(PART_DIR)/final/rqp_part.gds $(PART_FLOW)/views.tcl $(PART_FLOW)/corners.tcl
	@mkdir -p $(@D)
	$(PART_ENV) FINAL_DB=$(PART_DIR)/final/rqp_part.odb TIMING_CORNERS=SS VIEW_LEF=$@ \
	  $(ROUTER_RUN) $(PART_FLOW)/views.tcl 2>&1 | tee $(@D)/lef.log; test $${PIPESTATUS[0]} -eq 0

$(PART_DIR)/views/rqp_part_%.lib: $(PART_DIR)/final/rqp_part.gds $(PART_DIR)/views/rqp_part.sdc \
  $(PART_FLOW)/views.tcl $(PART_FLOW)/corners.tcl
	$(PART_ENV) FINAL_DB=$(PART_DIR)/final/rqp_part.odb TIMING_CORNERS=$$(echo $* | tr a-z A-Z) \
	  FINAL_SPEF=$(PART_DIR)/final/rqp_part.spef VIEW_SDC=$(PART_DIR)/views/rqp_part.sdc VIEW_LIB=$@ \
	  $(ROUTER_RUN) $(PART_FLOW)/views.tcl 2>&1 | tee $(@D)/lib_$*.log; test $${PIPESTATUS[0]} -eq 0

clean-part:
	rm -rf $(PART_DIR)
