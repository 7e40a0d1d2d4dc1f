# ======================================================================
# flow.mk : partition flow from synthesis to detailed placement
# ======================================================================
# Each stage depends on a digest of its inputs, which is rewritten only
# when their content changes, so a stage reruns when an input changed
# and not when a file was merely touched.

PART_DIR      := build/rqp_part
PART_FLOW     := flow/rqp_part
include $(PART_FLOW)/config.mk

PART_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rqp_part.json"))["files"]))')
PART_ENV       = FLOW_DIR=$(PART_FLOW) STAGE_DIR=$(@D)

.PHONY: synth-part floorplan-part place-part image-part clean-part FORCE
.DELETE_ON_ERROR:

synth-part:     $(PART_DIR)/synth/rqp_part.v
floorplan-part: $(PART_DIR)/floorplan/rqp_part.odb
place-part:     $(PART_DIR)/place/rqp_part.odb
image-part:     $(PART_DIR)/place/rqp_part.png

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

clean-part:
	rm -rf $(PART_DIR)
