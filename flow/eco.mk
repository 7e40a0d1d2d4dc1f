# ======================================================================
# eco.mk : frozen base and the metal revisions on its spare cells
# ======================================================================

include tools/eco.mk

# ----------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------
# The base of a metal revision is the release 2.0 layout, built from this
# checkout by the flow of top.mk and flow.mk. Its final DEFs at both
# levels must match the recorded checksums before a revision starts.
BASE_SUMS       := flow/rqp_top/base.sha256

.PHONY: check-base

check-base: $(TOP_RESULTS)/6_final.def
	sha256sum --check --strict $(BASE_SUMS)

# ----------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------
# Each metal revision starts from the routed database of the one before
# it. Its sources are the base's with the patches of every revision up
# to its own (eco/<revision>/*.patch), and its new nets carry a prefix of
# their own. Spare flops that an earlier revision put to use are known to
# the next by the names of their registers. A revision is added by naming
# it here with its start, prefix, patches and earlier revisions, for
# example:
#
#   ECO_REVISIONS     := rev01
#   ECO_START_rev01   := base
#   ECO_PREFIX_rev01  := eco_
#   ECO_PATCHES_rev01 := $(sort $(wildcard eco/rev01/*.patch))
#   ECO_EARLIER_rev01 :=
ECO_REVISIONS   :=

# Sources that every revision's copy is made from, less the own checks'
# tests, which no revision changes
ECO_FROZEN      := design.json tests/test_model.py $(shell find rtl tb model tests/cases -type f 2>/dev/null)

ECO_NLDM        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_MACRO_LIBS  := $(ECO_NLDM)/fakeram_256x128.lib $(PART_LIB_SS)
ECO_SPARE_CELLS := INVx2 BUFx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1
ECO_SPARE_LIBS  := $(foreach family,INVBUF SIMPLE AO OA,$(wildcard $(ECO_NLDM)/asap7sc7p5t_$(family)_LVT_SS_nldm_*.lib*))
ECO_SPARE_LIB   := $(TOP_DIR)/spare_ss.lib
ECO_CACHE       := $(TOP_DIR)/cells.pickle
ECO_LIB_ARGS    := $(foreach lib,$(ECO_MACRO_LIBS),--lib $(lib)) --cache $(ECO_CACHE)

$(ECO_SPARE_LIB): scripts/spare_liberty.py
	@mkdir -p $(@D)
	python3 scripts/spare_liberty.py $(foreach cell,$(ECO_SPARE_CELLS),--cell $(cell)_ASAP7_75t_L) \
	  --out $@ $(ECO_SPARE_LIBS)

# The final report of a revision times the wires as sign-off extracts
# them, from the DEF that the change wrote beside its database, so that
# its worst paths are sign-off's (runs/eco-timing-1.rst). Its worst setup
# and hold path of each mode at SS and FF must be sign-off's, within
# ECO_TIMING_TOLERANCE ps.
ECO_RC_LEFS     := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                     asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                     asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef) $(PART_LEF)
ECO_TIMING_TOLERANCE ?= 3

# Paths of a revision: sources, work folder, results of the variant
eco_src     = build/eco/$(1)/src
eco_dir     = $(TOP_DIR)/$(1)
eco_results = $(TOP_DIR)/results/asap7/rqp_top/$(1)

# arguments: REVISION
define ECO_REVISION

.PHONY: eco-$(1) eco-source-$(1) eco-synth-$(1) check-$(1) eco-report-$(1) check-eco-timing-$(1) check-masks-$(1)

# Sources
$(call eco_src,$(1))/design.json: $(ECO_PATCHES_$(1)) $(ECO_FROZEN) scripts/eco_source.py
	python3 scripts/eco_source.py --out $(call eco_src,$(1)) $(addprefix --patch ,$(ECO_PATCHES_$(1)))

eco-source-$(1): $(call eco_src,$(1))/design.json

# Synthesis of the revision's RTL, as the base's
# The partition's view is named outright: in a clean build it does not
# exist yet when make reads this file, and without it the partitions would
# be synthesized from their RTL.
$(call eco_dir,$(1))/synth/rqp_top.v: $(call eco_src,$(1))/design.json $(TOP_SDC) tools/synth_top.tcl
	@mkdir -p $$(@D)
	test -f $(PART_LIB_SS) || { echo "eco: no partition view $(PART_LIB_SS)"; exit 1; }
	$$(SYNTH_TOP_RUN) $(TOP_SDC) $$(@D) $(TOP_THREADS) '$(PART_LIB_SS)' \
	  $$$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$<) \
	  2>&1 | tee $(call eco_dir,$(1))/synth.log; test $$$${PIPESTATUS[0]} -eq 0

eco-synth-$(1): $(call eco_dir,$(1))/synth/rqp_top.v

# Start: the routed netlist of the layout before, with earlier spares
# named as their registers
$(call eco_dir,$(1))/start.v: $(call eco_results,$(ECO_START_$(1)))/6_final.def scripts/eco_alias.py
	@mkdir -p $$(@D)
	$(if $(filter base,$(ECO_START_$(1))),$(MAKE) check-base,$(MAKE) check-$(ECO_START_$(1)))
	python3 scripts/eco_alias.py --netlist $(call eco_results,$(ECO_START_$(1)))/6_final.v \
	  $(foreach earlier,$(ECO_EARLIER_$(1)),--place $(call eco_dir,$(earlier))/place.json) \
	  --out $$@ --alias $(call eco_dir,$(1))/alias.json

# Cones of the changed registers, proved, then mapped onto the spares
$(call eco_dir,$(1))/patch.json: $(call eco_dir,$(1))/synth/rqp_top.v $(call eco_dir,$(1))/start.v \
                                 scripts/eco_cones.py scripts/netlist.py
	python3 scripts/eco_cones.py --base $(call eco_dir,$(1))/start.v --new $$< \
	  $(ECO_LIB_ARGS) --out $$@ --rtl $(call eco_dir,$(1))/cones.v \
	  | tee $(call eco_dir,$(1))/cones.log; test $$$${PIPESTATUS[0]} -eq 0

$(call eco_dir,$(1))/mapped.v: $(call eco_dir,$(1))/patch.json $(ECO_SPARE_LIB)
	cd $(call eco_dir,$(1)) && $$(call eco_map,$(abspath $(ECO_SPARE_LIB)),mapped.v,cones.v) > map.log 2>&1

$(call eco_dir,$(1))/patch.tcl: $(call eco_dir,$(1))/mapped.v scripts/eco_place.py
	python3 scripts/eco_place.py --patch $(call eco_dir,$(1))/patch.json --mapped $$< \
	  --base $(call eco_dir,$(1))/start.v --def $(call eco_results,$(ECO_START_$(1)))/6_final.def \
	  $(ECO_LIB_ARGS) --prefix $(ECO_PREFIX_$(1)) --alias $(call eco_dir,$(1))/alias.json \
	  $(foreach earlier,$(ECO_EARLIER_$(1)),--used $(call eco_dir,$(earlier))/place.json) \
	  --tcl $$@ --report $(call eco_dir,$(1))/place.json \
	  | tee $(call eco_dir,$(1))/place.log; test $$$${PIPESTATUS[0]} -eq 0

# Routing of the changed nets on the start's database
$(call eco_results,$(1))/6_1_fill.odb: $(call eco_dir,$(1))/patch.tcl $(TOP_FLOW)/eco.tcl
	@mkdir -p $$(@D)
	cp $(call eco_results,$(ECO_START_$(1)))/6_1_fill.sdc $$(@D)/6_1_fill.sdc
	ECO_BASE_DB=$(abspath $(call eco_results,$(ECO_START_$(1)))/6_1_fill.odb) ECO_PATCH=$(abspath $$<) \
	  ECO_REPORTS=$(abspath $(call eco_dir,$(1))) ECO_DB=$(abspath $$@) \
	  ECO_DEF=$(abspath $(call eco_dir,$(1))/eco.def) \
	  $$(ECO_ROUTER_RUN) $(TOP_FLOW)/eco.tcl 2>&1 | tee $(call eco_dir,$(1))/eco.log; test $$$${PIPESTATUS[0]} -eq 0

# Final reports and GDS of the variant, on wires extracted from the
# change's DEF
$(call eco_dir,$(1))/eco_rc.spef: $(call eco_results,$(1))/6_1_fill.odb $(TOP_FLOW)/final_rc.tcl
	RC_LEFS='$(ECO_RC_LEFS)' RC_DEF=$(call eco_dir,$(1))/eco.def RC_SPEF=$$@ \
	  RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $$(EXTRACT_RUN) $(TOP_FLOW)/final_rc.tcl > $(call eco_dir,$(1))/eco_rc.log 2>&1; \
	  status=$$$$?; tail -2 $(call eco_dir,$(1))/eco_rc.log; exit $$$$status

$(call eco_results,$(1))/6_final.def: $(call eco_results,$(1))/6_1_fill.odb $(call eco_dir,$(1))/eco_rc.spef
	rm -f $(call eco_results,$(1))/6_final.* $(call eco_results,$(1))/6_1_merged.gds
	$$(TOP_MAKE) FLOW_VARIANT=$(1) FINAL_SPEF=$(abspath $(call eco_dir,$(1))/eco_rc.spef) do-6_report do-gds

# M1 against the start, mask by mask. Sign-off's frozen check counts the
# vias on a layer as well as its wires, so a V1 via that the change lands
# on a cell pin's M1 counts there as a change of M1. M1 is therefore left
# out of the revision's frozen layers and held by this layer XOR, which
# fails on any change of the M1 mask.
check-masks-$(1):
	@mkdir -p $$(CHECKS_DIR)
	python3 scripts/gds_layer_xor.py --base $(call eco_results,$(ECO_START_$(1)))/6_final.gds \
	  --changed $(call eco_results,$(1))/6_final.gds --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  --threads $$(THREADS) --unchanged M1 --out $$(CHECKS_DIR)/$$@.txt | tee $$(CHECKS_DIR)/$$@.rpt; \
	  test $$$${PIPESTATUS[0]} -eq 0

# The final report's worst paths against the revision's sign-off run
check-eco-timing-$(1):
	python3 scripts/eco_timing_compare.py --flow $(TOP_DIR)/reports/asap7/rqp_top/$(1)/6_final_timing.txt \
	  --signoff build/signoff/rqp_top-$(1)/report.json --tolerance $(ECO_TIMING_TOLERANCE)

# Nets and wire that the change touched, against its start
$(call eco_dir,$(1))/eco_report.txt: $(call eco_results,$(1))/6_final.def scripts/eco_report.py
	python3 scripts/eco_report.py --base $(call eco_results,$(ECO_START_$(1)))/6_final.def --changed $$< \
	  --json $(call eco_dir,$(1))/eco_report.json > $$@; status=$$$$?; head -12 $$@; exit $$$$status

# Every register of the changed layout against the revision's synthesis,
# by simulation, ahead of the equivalence proof of sign-off
$(call eco_dir,$(1))/eco_check.txt: $(call eco_results,$(1))/6_final.def scripts/eco_check.py
	python3 scripts/eco_check.py --changed $(call eco_results,$(1))/6_final.v \
	  --new $(call eco_dir,$(1))/synth/rqp_top.v \
	  $(foreach revision,$(ECO_EARLIER_$(1)) $(1),--place $(call eco_dir,$(revision))/place.json \
	    --prefix $(ECO_PREFIX_$(revision))) \
	  $(ECO_LIB_ARGS) > $$@; status=$$$$?; tail -1 $$@; exit $$$$status

# Chain report: the start's, with the links of the placement. Only
# finished files are named, so that the report never starts a layout run.
$(call eco_results,$(1))/scan_chains.txt: $(call eco_dir,$(1))/place.json $(call eco_dir,$(1))/start.v \
        $(call eco_results,$(ECO_START_$(1)))/scan_chains.txt scripts/eco_scan_chains.py scripts/scan_description.py
	@mkdir -p $$(@D)
	python3 scripts/eco_scan_chains.py --base-netlist $(call eco_dir,$(1))/start.v \
	  --base-report $(call eco_results,$(ECO_START_$(1)))/scan_chains.txt \
	  --place $(call eco_dir,$(1))/place.json --out $$@

eco-$(1): $(call eco_dir,$(1))/eco_report.txt $(call eco_dir,$(1))/eco_check.txt $(call eco_results,$(1))/scan_chains.txt

check-$(1): $(call eco_results,$(1))/6_final.def
	sha256sum --check --strict eco/$(1)/final.sha256

eco-report-$(1): $(call eco_dir,$(1))/eco_report.txt
	cat $(call eco_dir,$(1))/place.log $$<

endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call ECO_REVISION,$(revision))))

.PHONY: eco-all

eco-all: $(addprefix eco-,$(ECO_REVISIONS))
