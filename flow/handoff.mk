# ======================================================================
# handoff.mk : hand-off set of both levels and the timing model check
# ======================================================================

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
SHELL                 := /bin/bash

# Layouts, netlists and parasitics of the final stage
HANDOFF_PART_RESULTS  ?= build/rqp_part/results/asap7/rqp_part/base
HANDOFF_TOP_RESULTS   ?= $(TOP_FINAL)
HANDOFF_PART_GDS      ?= $(HANDOFF_PART_RESULTS)/6_final.gds
HANDOFF_PART_NETLIST  ?= $(HANDOFF_PART_RESULTS)/6_final.v
HANDOFF_PART_SPEF     ?= $(HANDOFF_PART_RESULTS)/6_final.spef
HANDOFF_PART_DEF      ?= $(HANDOFF_PART_RESULTS)/6_final.def
HANDOFF_TOP_GDS       ?= $(HANDOFF_TOP_RESULTS)/6_final.gds
HANDOFF_TOP_NETLIST   ?= $(HANDOFF_TOP_RESULTS)/6_final.v
HANDOFF_TOP_SPEF      ?= $(HANDOFF_TOP_RESULTS)/6_final.spef
HANDOFF_TOP_DEF       ?= $(HANDOFF_TOP_RESULTS)/6_final.def

# Abstracts with the M6 bands open, and timing models by corner
HANDOFF_PART_LEF      ?= build/rqp_part/views/rqp_part.lef
HANDOFF_TOP_LEF       ?= build/rqp_top/views/rqp_top.lef
HANDOFF_PART_LIB_SS   ?= build/rqp_part/views/rqp_part_ss.lib
HANDOFF_PART_LIB_TT   ?= build/rqp_part/views/rqp_part_tt.lib
HANDOFF_PART_LIB_FF   ?= build/rqp_part/views/rqp_part_ff.lib
HANDOFF_TOP_LIB_SS    ?= build/rqp_top/views/rqp_top_ss.lib
HANDOFF_TOP_LIB_TT    ?= build/rqp_top/views/rqp_top_tt.lib
HANDOFF_TOP_LIB_FF    ?= build/rqp_top/views/rqp_top_ff.lib

# Constraints by mode, from which the delivered ones are written
HANDOFF_PART_SDC      ?= constraints/rqp_part.func.sdc constraints/rqp_part.shift.sdc
HANDOFF_TOP_SDC       ?= constraints/rqp_top.func.sdc constraints/rqp_top.shift.sdc

# Chain reports of the scan stitch
HANDOFF_PART_STITCH   ?= build/rqp_part/logs/asap7/rqp_part/base/3_3_place_gp.log
HANDOFF_TOP_STITCH    ?= $(HANDOFF_TOP_RESULTS)/scan_chains.txt

# Whole sign-off runs, with their drop analysis at full load
HANDOFF_PART_SIGNOFF  ?= build/signoff/rqp_part
HANDOFF_TOP_SIGNOFF   ?= build/signoff/rqp_top

# Parasitics that sign-off extracted and timed, one file a corner
HANDOFF_CORNERS       ?= SS TT FF
HANDOFF_PART_RC       ?= $(HANDOFF_PART_SIGNOFF)/parasitics
HANDOFF_TOP_RC        ?= $(HANDOFF_TOP_SIGNOFF)/parasitics

# Power runs of the three workloads, and the ratio reports
HANDOFF_POWER_DIR     ?= build/power
HANDOFF_CHECKS_DIR    ?= build/checks
HANDOFF_WORKLOADS     ?= workload quarter idle

# Document with the memory test and the scan procedure
HANDOFF_DOC           ?= doc/handoff.rst

# Run names for the manifest
HANDOFF_RUN_PART      ?= release-7
HANDOFF_RUN_TOP       ?= release-7
HANDOFF_RUN_POWER     ?= release-7
HANDOFF_RUN_POWER_TOP ?= release-7

# ----------------------------------------------------------------------
# Outputs and tools
# ----------------------------------------------------------------------
HANDOFF               ?= build/handoff
HANDOFF_WORK          ?= build/handoff_work
HANDOFF_THREADS       ?= 2
MODEL_CHECK_TIMER     ?= sta -no_splash -exit -threads $(HANDOFF_THREADS)
# An arc may be 10 ps optimistic and 25 ps pessimistic. The check reads
# each arc of the model at zero transition on its pins, where flat timing
# has the tree's and the port's real slews, so the inputs' hold arcs of the
# APB port come out up to 15 ps larger than flat timing gives.
MODEL_CHECK_TOLERANCE ?= 10
MODEL_CHECK_PESSIMISM ?= 25
MODEL_CHECK_LOAD      ?= 10

# rst_n is asynchronous at the pin and bounded by a maximum delay that
# ignores clock latency. The model gives it a plain setup arc instead, so
# it is left out of the comparison.
MODEL_CHECK_EXCEPT    ?= rst_n

# The reference pins are found in the layout at SS, where sign-off finds
# its own pin for setup. At FF sign-off counts from the pin nearest the FF
# mean, and its hold slack on port paths can move by a picosecond with it.
SDC_LAYOUT_TIMER      ?= openroad -no_splash -no_init -exit -threads $(HANDOFF_THREADS)
SDC_TIMER             ?= sta -no_splash -exit -threads $(HANDOFF_THREADS)
SDC_CHECK_JOBS        ?= 2
SDC_CHECK_TOLERANCE   ?= 1
HANDOFF_SDC_DIR        = $(HANDOFF_WORK)/sdc

HANDOFF_REPORT         = | tee $(HANDOFF_WORK)/$@.rpt; test $${PIPESTATUS[0]} -eq 0

.PHONY: handoff check-timing-model handoff-scan handoff-spares handoff-memory-test handoff-sdc check-handoff-sdc

$(HANDOFF_WORK):
	mkdir -p $@

# ----------------------------------------------------------------------
# Top timing model against flat timing
# ----------------------------------------------------------------------
# The top's views are made here when they are missing, since a release
# run of make signoff builds the layouts but not them.
check-timing-model: views-top | $(HANDOFF_WORK)
	python3 scripts/check_timing_model.py \
	  --model SS=$(HANDOFF_TOP_LIB_SS) --model TT=$(HANDOFF_TOP_LIB_TT) --model FF=$(HANDOFF_TOP_LIB_FF) \
	  --timer "$(MODEL_CHECK_TIMER)" --out $(HANDOFF_WORK)/model_check --platform $(FLOW_HOME)/platforms/asap7 \
	  --top-netlist $(HANDOFF_TOP_NETLIST) --part-netlist $(HANDOFF_PART_NETLIST) \
	  --top-spef $(HANDOFF_TOP_SPEF) --part-spef $(HANDOFF_PART_SPEF) \
	  --sdc constraints/rqp_top.func.sdc --tolerance $(MODEL_CHECK_TOLERANCE) --pessimism $(MODEL_CHECK_PESSIMISM) --load $(MODEL_CHECK_LOAD) \
	  $(addprefix --except ,$(MODEL_CHECK_EXCEPT)) \
	  $(HANDOFF_REPORT)

# ----------------------------------------------------------------------
# Delivered constraints with literal reference pins
# ----------------------------------------------------------------------
handoff-sdc: | $(HANDOFF_WORK)
	python3 scripts/handoff_sdc.py --level rqp_part --layout $(HANDOFF_PART_DEF) \
	  --corner SS --spef SS=$(HANDOFF_PART_RC)/SS.spef \
	  $(addprefix --sdc ,$(HANDOFF_PART_SDC)) --platform $(FLOW_HOME)/platforms/asap7 \
	  --timer "$(SDC_LAYOUT_TIMER)" --out $(HANDOFF_SDC_DIR)/rqp_part $(HANDOFF_REPORT)
	python3 scripts/handoff_sdc.py --level rqp_top --layout $(HANDOFF_TOP_DEF) --lef $(HANDOFF_PART_LEF) \
	  --corner SS --spef SS=$(HANDOFF_TOP_RC)/SS.spef --view SS=$(HANDOFF_PART_LIB_SS) \
	  $(addprefix --sdc ,$(HANDOFF_TOP_SDC)) --platform $(FLOW_HOME)/platforms/asap7 \
	  --timer "$(SDC_LAYOUT_TIMER)" --out $(HANDOFF_SDC_DIR)/rqp_top | tee -a $(HANDOFF_WORK)/$@.rpt; \
	  test $${PIPESTATUS[0]} -eq 0

# Each delivered file in a plain session of its own mode and corner,
# against the whole sign-off run of the same layout
check-handoff-sdc: handoff-sdc
	cp $(HANDOFF_WORK)/handoff-sdc.rpt $(HANDOFF_WORK)/$@.rpt
	python3 scripts/check_handoff_sdc.py --level rqp_part --netlist $(HANDOFF_PART_NETLIST) \
	  --spef SS=$(HANDOFF_PART_RC)/SS.spef --spef FF=$(HANDOFF_PART_RC)/FF.spef \
	  $(foreach sdc,$(HANDOFF_PART_SDC),--sdc $(HANDOFF_SDC_DIR)/rqp_part/$(notdir $(sdc))) \
	  --signoff $(HANDOFF_PART_SIGNOFF)/report.json --platform $(FLOW_HOME)/platforms/asap7 \
	  --timer "$(SDC_TIMER)" --jobs $(SDC_CHECK_JOBS) --tolerance $(SDC_CHECK_TOLERANCE) \
	  --out $(HANDOFF_WORK)/sdc_check/rqp_part | tee -a $(HANDOFF_WORK)/$@.rpt; \
	  test $${PIPESTATUS[0]} -eq 0
	python3 scripts/check_handoff_sdc.py --level rqp_top --netlist $(HANDOFF_TOP_NETLIST) \
	  --spef SS=$(HANDOFF_TOP_RC)/SS.spef --spef FF=$(HANDOFF_TOP_RC)/FF.spef \
	  --view SS=$(HANDOFF_PART_LIB_SS) --view FF=$(HANDOFF_PART_LIB_FF) \
	  $(foreach sdc,$(HANDOFF_TOP_SDC),--sdc $(HANDOFF_SDC_DIR)/rqp_top/$(notdir $(sdc))) \
	  --signoff $(HANDOFF_TOP_SIGNOFF)/report.json --platform $(FLOW_HOME)/platforms/asap7 \
	  --timer "$(SDC_TIMER)" --jobs $(SDC_CHECK_JOBS) --tolerance $(SDC_CHECK_TOLERANCE) \
	  --out $(HANDOFF_WORK)/sdc_check/rqp_top | tee -a $(HANDOFF_WORK)/$@.rpt; \
	  test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Scan chains traced through the final netlists
# ----------------------------------------------------------------------
handoff-scan: | $(HANDOFF_WORK)
	python3 scripts/scan_description.py --netlist $(HANDOFF_PART_NETLIST) --top rqp_part \
	  --stitch $(HANDOFF_PART_STITCH) --out $(HANDOFF_WORK)/rqp_part_scan.txt \
	  --order $(HANDOFF_WORK)/rqp_part_scan_order.txt $(HANDOFF_REPORT)
	python3 scripts/scan_description.py --netlist $(HANDOFF_TOP_NETLIST) --netlist $(HANDOFF_PART_NETLIST) \
	  --top rqp_top --stitch $(HANDOFF_TOP_STITCH) --out $(HANDOFF_WORK)/rqp_top_scan.txt \
	  --order $(HANDOFF_WORK)/rqp_top_scan_order.txt | tee -a $(HANDOFF_WORK)/$@.rpt; \
	  test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Spare-cell lists, each spare checked unused and tied
# ----------------------------------------------------------------------
# The top's DEF holds the partitions as blocks, whose pin directions come
# from the partition's abstract.
handoff-spares: | $(HANDOFF_WORK)
	python3 scripts/spare_cells.py --def $(HANDOFF_PART_DEF) --out $(HANDOFF_WORK)/rqp_part_spares.csv \
	  $(HANDOFF_REPORT)
	python3 scripts/spare_cells.py --def $(HANDOFF_TOP_DEF) --lef $(HANDOFF_PART_LEF) \
	  --out $(HANDOFF_WORK)/rqp_top_spares.csv | tee -a $(HANDOFF_WORK)/$@.rpt; \
	  test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Memory test, cut from the hand-off document
# ----------------------------------------------------------------------
handoff-memory-test: | $(HANDOFF_WORK)
	awk '/^[0-9]+\. Memory Test$$/ { keep = 1 } keep && /^[0-9]+\. / && !/Memory Test/ { exit } keep' \
	  $(HANDOFF_DOC) > $(HANDOFF_WORK)/memory_test.rst
	test -s $(HANDOFF_WORK)/memory_test.rst

# ----------------------------------------------------------------------
# Hand-off set and manifest
# ----------------------------------------------------------------------
lowercase = $(subst F,f,$(subst T,t,$(subst S,s,$(1))))

# Nothing here builds a layout: every input is taken as it stands, and
# one that is missing or differs from what its sign-off run judged fails
# the target.
HANDOFF_LEVEL_FILES = \
  --file rqp_part/rqp_part.gds=$(HANDOFF_PART_GDS)@$(HANDOFF_RUN_PART) \
  --file rqp_part/rqp_part.v=$(HANDOFF_PART_NETLIST)@$(HANDOFF_RUN_PART) \
  --file rqp_part/rqp_part.spef=$(HANDOFF_PART_SPEF)@$(HANDOFF_RUN_PART) \
  --file rqp_part/rqp_part.lef=$(HANDOFF_PART_LEF)@$(HANDOFF_RUN_PART) \
  --file rqp_part/rqp_part_ss.lib=$(HANDOFF_PART_LIB_SS)@$(HANDOFF_RUN_PART) \
  --file rqp_part/rqp_part_tt.lib=$(HANDOFF_PART_LIB_TT)@$(HANDOFF_RUN_PART) \
  --file rqp_part/rqp_part_ff.lib=$(HANDOFF_PART_LIB_FF)@$(HANDOFF_RUN_PART) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    --file rqp_part/rqp_part_$(call lowercase,$(corner)).spef=$(HANDOFF_PART_RC)/$(corner).spef@$(HANDOFF_RUN_PART)) \
  $(foreach sdc,$(HANDOFF_PART_SDC),--file rqp_part/$(notdir $(sdc))=$(HANDOFF_SDC_DIR)/rqp_part/$(notdir $(sdc))@handoff) \
  --file rqp_top/rqp_top.gds=$(HANDOFF_TOP_GDS)@$(HANDOFF_RUN_TOP) \
  --file rqp_top/rqp_top.v=$(HANDOFF_TOP_NETLIST)@$(HANDOFF_RUN_TOP) \
  --file rqp_top/rqp_top.spef=$(HANDOFF_TOP_SPEF)@$(HANDOFF_RUN_TOP) \
  --file rqp_top/rqp_top.lef=$(HANDOFF_TOP_LEF)@$(HANDOFF_RUN_TOP) \
  --file rqp_top/rqp_top_ss.lib=$(HANDOFF_TOP_LIB_SS)@$(HANDOFF_RUN_TOP) \
  --file rqp_top/rqp_top_tt.lib=$(HANDOFF_TOP_LIB_TT)@$(HANDOFF_RUN_TOP) \
  --file rqp_top/rqp_top_ff.lib=$(HANDOFF_TOP_LIB_FF)@$(HANDOFF_RUN_TOP) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    --file rqp_top/rqp_top_$(call lowercase,$(corner)).spef=$(HANDOFF_TOP_RC)/$(corner).spef@$(HANDOFF_RUN_TOP)) \
  $(foreach sdc,$(HANDOFF_TOP_SDC),--file rqp_top/$(notdir $(sdc))=$(HANDOFF_SDC_DIR)/rqp_top/$(notdir $(sdc))@handoff)

HANDOFF_GENERATED = \
  --file rqp_part/rqp_part_scan.txt=$(HANDOFF_WORK)/rqp_part_scan.txt@handoff \
  --file rqp_part/rqp_part_scan_order.txt=$(HANDOFF_WORK)/rqp_part_scan_order.txt@handoff \
  --file rqp_top/rqp_top_scan.txt=$(HANDOFF_WORK)/rqp_top_scan.txt@handoff \
  --file rqp_top/rqp_top_scan_order.txt=$(HANDOFF_WORK)/rqp_top_scan_order.txt@handoff \
  --file rqp_part/rqp_part_spares.csv=$(HANDOFF_WORK)/rqp_part_spares.csv@handoff \
  --file rqp_top/rqp_top_spares.csv=$(HANDOFF_WORK)/rqp_top_spares.csv@handoff \
  --file rqp_top/memory_test.rst=$(HANDOFF_WORK)/memory_test.rst@commit \
  --file rqp_top/timing_model_check.rpt=$(HANDOFF_WORK)/check-timing-model.rpt@handoff \
  --file sdc_check.rpt=$(HANDOFF_WORK)/check-handoff-sdc.rpt@handoff \
  --file handoff.rst=$(HANDOFF_DOC)@commit

# Drop at full load from each level's sign-off run, power of each
# workload from its own run, and the ratios of both levels and the block.
HANDOFF_POWER = \
  --signoff rqp_part/power/signoff_report.json=$(HANDOFF_PART_SIGNOFF)/report.json@$(HANDOFF_RUN_PART) \
  --signoff rqp_top/power/signoff_report.json=$(HANDOFF_TOP_SIGNOFF)/report.json@$(HANDOFF_RUN_TOP) \
  $(foreach net,VDD VSS, \
    --file rqp_part/power/ir_$(net).log=$(HANDOFF_PART_SIGNOFF)/ir/$(net).log@$(HANDOFF_RUN_PART) \
    --file rqp_part/power/ir_$(net).voltage.csv=$(HANDOFF_PART_SIGNOFF)/ir/$(net).voltage.csv@$(HANDOFF_RUN_PART) \
    --file rqp_top/power/ir_$(net).log=$(HANDOFF_TOP_SIGNOFF)/ir/$(net).log@$(HANDOFF_RUN_TOP) \
    --file rqp_top/power/ir_$(net).voltage.csv=$(HANDOFF_TOP_SIGNOFF)/ir/$(net).voltage.csv@$(HANDOFF_RUN_TOP)) \
  $(foreach run,$(HANDOFF_WORKLOADS), \
    --power rqp_part/power/$(run).json=$(HANDOFF_POWER_DIR)/part_$(run)/report.json@$(HANDOFF_RUN_POWER) \
    --file rqp_part/power/$(run)_instances.tsv=$(HANDOFF_POWER_DIR)/part_$(run)/power/instances.tsv@$(HANDOFF_RUN_POWER) \
    --power rqp_top/power/$(run).json=$(HANDOFF_POWER_DIR)/top_$(run)/report.json@$(HANDOFF_RUN_POWER_TOP) \
    --file rqp_top/power/$(run)_instances.tsv=$(HANDOFF_POWER_DIR)/top_$(run)/power/instances.tsv@$(HANDOFF_RUN_POWER_TOP)) \
  --file rqp_part/power/ratios.rpt=$(HANDOFF_CHECKS_DIR)/power-part.rpt@$(HANDOFF_RUN_POWER) \
  --file rqp_top/power/ratios.rpt=$(HANDOFF_CHECKS_DIR)/power-top.rpt@$(HANDOFF_RUN_POWER_TOP) \
  --file rqp_top/power/block_ratios.rpt=$(HANDOFF_CHECKS_DIR)/power-block.rpt@$(HANDOFF_RUN_POWER_TOP)

handoff: check-timing-model check-handoff-sdc handoff-scan handoff-spares handoff-memory-test
	python3 scripts/handoff_manifest.py --out $(HANDOFF) $(HANDOFF_LEVEL_FILES) $(HANDOFF_GENERATED) \
	  $(HANDOFF_POWER) $(HANDOFF_REPORT)
