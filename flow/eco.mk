# ======================================================================
# eco.mk : release 1.2 base and the metal-only change of release 1.3
# ======================================================================

include tools/eco.mk

# ----------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------
# The tape-out base is the release commit's own tree, built by its own
# make flow at the pinned thread counts. Its final DEFs must match the
# recorded checksums before any change starts.
BASE_COMMIT     := 06ef251f637a0597351bf86ea92d16623dee6c15
BASE_TREE       := build/base/tree
BASE_TOP        := $(BASE_TREE)/build/rqp_top/results/asap7/rqp_top/base
BASE_SUMS       := flow/rqp_top/base.sha256

.PHONY: base-top check-base check-part-unchanged eco-top eco-report eco-scan-chains

$(BASE_TREE)/Makefile:
	rm -rf $(BASE_TREE)
	mkdir -p $(BASE_TREE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE)

$(BASE_TOP)/6_final.def: $(BASE_TREE)/Makefile
	$(MAKE) -C $(BASE_TREE) all THREADS=$(THREADS) TOP_THREADS=$(TOP_THREADS)

base-top: $(BASE_TOP)/6_final.def

check-base: base-top
	sha256sum --check --strict $(BASE_SUMS)

# The partition of release 1.3 is built from this tree and must be the
# base's layout, byte for byte. The check reads the DEF as it stands: as
# a prerequisite, the flow's GDS step would run again and write a GDS with
# a new date after sign-off had judged the old one.
PART_SUMS       := flow/rqp_part/release.sha256

check-part-unchanged:
	sha256sum --check --strict $(PART_SUMS)

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------
# The new RTL's synthesis is compared with the base's routed netlist.
# The changed registers' cones are mapped onto the spare library, then
# placed on spares, and the change is routed as the variant eco.
ECO_DIR         := $(TOP_DIR)/eco
ECO_RESULTS     := $(TOP_DIR)/results/asap7/rqp_top/eco
ECO_NLDM        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_MACRO_LIBS  := $(ECO_NLDM)/fakeram_256x128.lib $(PART_LIB_SS)
ECO_SPARE_CELLS := INVx2 BUFx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1
ECO_SPARE_LIBS  := $(foreach family,INVBUF SIMPLE AO OA,$(wildcard $(ECO_NLDM)/asap7sc7p5t_$(family)_LVT_SS_nldm_*.lib*))
ECO_LIB_ARGS    := $(foreach lib,$(ECO_MACRO_LIBS),--lib $(lib)) --cache $(ECO_DIR)/cells.pickle

$(ECO_DIR)/spare_ss.lib: scripts/spare_liberty.py
	@mkdir -p $(@D)
	python3 scripts/spare_liberty.py $(foreach cell,$(ECO_SPARE_CELLS),--cell $(cell)_ASAP7_75t_L) \
	  --out $@ $(ECO_SPARE_LIBS)

$(ECO_DIR)/patch.json: $(TOP_RESULTS)/1_2_yosys.v $(BASE_TOP)/6_final.def scripts/eco_cones.py scripts/netlist.py
	@mkdir -p $(@D)
	$(MAKE) check-base
	python3 scripts/eco_cones.py --scan --base $(BASE_TOP)/6_final.v --new $(TOP_RESULTS)/1_2_yosys.v \
	  $(ECO_LIB_ARGS) --out $@ --rtl $(ECO_DIR)/cones.v | tee $(ECO_DIR)/cones.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_DIR)/mapped.v: $(ECO_DIR)/patch.json $(ECO_DIR)/spare_ss.lib
	cd $(ECO_DIR) && $(call eco_map,spare_ss.lib,mapped.v,cones.v) > map.log 2>&1

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/mapped.v scripts/eco_place.py
	python3 scripts/eco_place.py --patch $(ECO_DIR)/patch.json --mapped $< --base $(BASE_TOP)/6_final.v \
	  --def $(BASE_TOP)/6_final.def $(ECO_LIB_ARGS) --tcl $@ --report $(ECO_DIR)/place.json \
	  | tee $(ECO_DIR)/place.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Routing, final reports and GDS of the variant eco
# ----------------------------------------------------------------------
ECO_MAKE = $(TOP_MAKE) FLOW_VARIANT=eco

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/patch.tcl $(TOP_FLOW)/eco.tcl
	@mkdir -p $(@D)
	cp $(BASE_TOP)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_BASE_DB=$(abspath $(BASE_TOP)/6_1_fill.odb) ECO_PATCH=$(abspath $<) ECO_REPORTS=$(abspath $(ECO_DIR)) \
	  ECO_DB=$(abspath $@) ECO_DEF=$(abspath $(ECO_DIR)/eco.def) \
	  $(ECO_ROUTER_RUN) $(TOP_FLOW)/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_MAKE) do-6_report do-gds

$(ECO_DIR)/eco_report.txt: $(ECO_RESULTS)/6_final.def scripts/eco_report.py
	python3 scripts/eco_report.py --base $(BASE_TOP)/6_final.def --changed $< \
	  --json $(ECO_DIR)/eco_report.json > $@; status=$$?; head -12 $@; exit $$status

# Every register of the changed layout against the new synthesis, by
# simulation, ahead of the equivalence proof of sign-off.
$(ECO_DIR)/eco_check.txt: $(ECO_RESULTS)/6_final.def scripts/eco_check.py
	python3 scripts/eco_check.py --changed $(ECO_RESULTS)/6_final.v --new $(TOP_RESULTS)/1_2_yosys.v \
	  --place $(ECO_DIR)/place.json $(ECO_LIB_ARGS) > $@; status=$$?; tail -1 $@; exit $$status

# ----------------------------------------------------------------------
# Chain report of the variant eco
# ----------------------------------------------------------------------
# The change adds flops to two chains without a new stitch, so the base's
# report is carried over with the links of the placement. Only finished
# files are named here, so that the report never starts a layout run.
$(ECO_RESULTS)/scan_chains.txt: $(ECO_DIR)/place.json $(BASE_TOP)/6_final.v $(BASE_TOP)/scan_chains.txt \
                                scripts/eco_scan_chains.py scripts/scan_description.py
	@mkdir -p $(@D)
	python3 scripts/eco_scan_chains.py --base-netlist $(BASE_TOP)/6_final.v \
	  --base-report $(BASE_TOP)/scan_chains.txt --place $(ECO_DIR)/place.json --out $@

eco-scan-chains: $(ECO_RESULTS)/scan_chains.txt

eco-top: $(ECO_DIR)/eco_report.txt $(ECO_DIR)/eco_check.txt $(ECO_RESULTS)/scan_chains.txt

eco-report: $(ECO_DIR)/eco_report.txt
	cat $(ECO_DIR)/place.log $<
