# ======================================================================
# top.mk : top synthesis, the make flow to GDS, views and pictures
# ======================================================================

include tools/top.mk

TOP_DIR       := build/rqp_top
TOP_FLOW      := flow/rqp_top
TOP_SDC       := constraints/rqp_top.func.sdc
TOP_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_THREADS   ?= 4

TOP_RESULTS   := $(TOP_DIR)/results/asap7/rqp_top/base
TOP_FINAL     := $(TOP_RESULTS)
TOP_LOGS      := $(TOP_DIR)/logs/asap7/rqp_top/base
TOP_REPORTS   := $(TOP_DIR)/reports/asap7/rqp_top/base
TOP_VIEWS     := $(TOP_DIR)/views

# The partition stands at the top as its abstract, timing views and GDS
# from its routed layout. They are named by their full path, which no
# rule of the partition flow matches, so a top run takes them as they
# stand and never starts the partition's own flow.
PART_VIEWS    ?= $(abspath build/rqp_part/views)
PART_GDS      ?= $(abspath build/rqp_part/final/rqp_part.gds)
PART_LEF      := $(PART_VIEWS)/rqp_part.lef
PART_LIB_SS   := $(PART_VIEWS)/rqp_part_ss.lib

# ----------------------------------------------------------------------
# Make flow
# ----------------------------------------------------------------------
# Each call starts from a clean environment, because the partition's
# settings reach every recipe through make's own. The synthesis result
# is made here, so the flow is told never to remake it.
TOP_SYNTH_V   := $(abspath $(TOP_RESULTS)/1_2_yosys.v)
TOP_SYNTH_SDC := $(abspath $(TOP_RESULTS)/1_2_yosys.sdc)
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDF* ICG*

TOP_MAKE       = env -i HOME="$(HOME)" PATH="$(PATH)" TMPDIR=/tmp FLOW_HOME="$(FLOW_HOME)" \
                 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_DIR)) \
                 NUM_CORES=$(TOP_THREADS) PART_VIEWS=$(PART_VIEWS) PART_GDS=$(PART_GDS) \
                 DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_ROUTER_VARS) \
                 -o $(TOP_SYNTH_V) -o $(TOP_SYNTH_SDC)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top clean-top clean-top-layout
.PHONY: abstract-top views-top image-top latency-top hold-buffers-top clock-tree-top

synth-top:     $(TOP_RESULTS)/1_2_yosys.v

floorplan-top place-top cts-top grt-top route-top final-top: $(TOP_RESULTS)/1_2_yosys.v

floorplan-top:
	$(TOP_MAKE) floorplan

place-top:
	$(TOP_MAKE) place

cts-top:
	$(TOP_MAKE) cts

grt-top:
	$(TOP_MAKE) grt

route-top:
	$(TOP_MAKE) route

final-top:
	$(TOP_MAKE) finish gds

clean-top:
	rm -rf $(addprefix $(TOP_DIR)/,synth results logs reports objects views)

# The flow follows its inputs, not its settings: after a change of the
# settings or hooks, the layout stages start again from the netlist.
clean-top-layout:
	find $(TOP_RESULTS) -maxdepth 1 -type f ! -name '1_2_yosys.*' -delete

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# The flow's synthesis result is the project's own synthesis. The
# layout stages after it are made again, since the flow does not look
# at a result that it was told never to remake.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(wildcard $(PART_LIB_SS))
	@mkdir -p $(TOP_DIR)/synth $(@D) $(TOP_LOGS)
	$(SYNTH_TOP_RUN) $(TOP_SDC) $(TOP_DIR)/synth $(TOP_THREADS) '$(wildcard $(PART_LIB_SS))' $(TOP_RTL) 2>&1 \
	  | tee $(TOP_LOGS)/1_2_yosys.log; test $${PIPESTATUS[0]} -eq 0
	rm -f $(@D)/1_synth.*
	cp $(TOP_DIR)/synth/rqp_top.v $@
	cp $(TOP_SDC) $(@D)/1_2_yosys.sdc

# ----------------------------------------------------------------------
# Abstract and timing views of the routed top
# ----------------------------------------------------------------------
# The abstract closes every layer that the top uses, and the reserved
# M6 bands are opened again from the routed DEF that keeps them.
abstract-top: $(TOP_VIEWS)/rqp_top.lef

$(TOP_VIEWS)/rqp_top.lef: $(TOP_FINAL)/6_final.odb $(TOP_FLOW)/abstract_top.tcl $(TOP_FLOW)/abstract_bands.py
	@mkdir -p $(@D)
	FINAL_DB=$< VIEW_LEF=$(@D)/rqp_top_closed.lef \
	  $(TOP_ROUTER_RUN) $(TOP_FLOW)/abstract_top.tcl 2>&1 | tee $(@D)/abstract.log; test $${PIPESTATUS[0]} -eq 0
	python3 $(TOP_FLOW)/abstract_bands.py --def $(TOP_FINAL)/6_final_bands.def \
	  --lef $(@D)/rqp_top_closed.lef --out $@ | tee $(@D)/bands.rpt; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/check_abstract_outline.py $@ | tee $(@D)/outline.rpt; test $${PIPESTATUS[0]} -eq 0

# Timing views, one corner a session, from the constraints without the
# driving cells, which would otherwise count into every arc. The SPEF
# of the routed top stands beside them.
views-top: $(TOP_VIEWS)/rqp_top.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/rqp_top_$(corner).lib) \
           $(TOP_VIEWS)/rqp_top.spef

$(TOP_VIEWS)/rqp_top.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TOP_VIEWS)/rqp_top_%.lib: $(TOP_FINAL)/6_final.odb $(TOP_VIEWS)/rqp_top.sdc $(TOP_FLOW)/views.tcl
	VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(TOP_FINAL)/6_final.spef VIEW_SDC=$(TOP_VIEWS)/rqp_top.sdc \
	  VIEW_LIB=$@ PART_VIEWS=$(PART_VIEWS) \
	  $(TOP_ROUTER_RUN) $(TOP_FLOW)/views.tcl 2>&1 | tee $(TOP_VIEWS)/lib_$*.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_VIEWS)/rqp_top.spef: $(TOP_FINAL)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
# The routed top with cells and wires, and the congestion of its global
# route, drawn by the open tool from DEF.
image-top: runs/rqp_top.png runs/rqp_top_congestion.png

runs/rqp_top.png: $(TOP_FINAL)/6_final.def $(TOP_FLOW)/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=900 IMAGE_KIND=layout PART_LEF=$(PART_LEF) \
	  $(PICTURE_RUN) $(TOP_FLOW)/image.tcl 2>&1 | tee $(TOP_LOGS)/image.log; test $${PIPESTATUS[0]} -eq 0

runs/rqp_top_congestion.png: $(TOP_RESULTS)/5_1_grt.def $(TOP_FLOW)/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=560 IMAGE_KIND=congestion PART_LEF=$(PART_LEF) \
	  $(PICTURE_RUN) $(TOP_FLOW)/image.tcl 2>&1 | tee $(TOP_LOGS)/image_congestion.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------
# Clock latency and hold buffers of the routed top
# ----------------------------------------------------------------------
# LATENCY_DB and LATENCY_SPEF may name another routed layout, such as
# an earlier one, to compare with.
LATENCY_DB    ?= $(TOP_FINAL)/6_final.odb
LATENCY_SPEF  ?= $(TOP_FINAL)/6_final.spef
LATENCY_OUT   ?= $(TOP_REPORTS)/latency.rpt

latency-top:
	LATENCY_DB=$(LATENCY_DB) LATENCY_SPEF=$(LATENCY_SPEF) PART_VIEWS=$(PART_VIEWS) FUNC_SDC=$(TOP_SDC) \
	  $(TOP_ROUTER_RUN) $(TOP_FLOW)/latency.tcl 2>&1 | tee $(LATENCY_OUT).log; test $${PIPESTATUS[0]} -eq 0
	python3 $(TOP_FLOW)/latency.py $(LATENCY_OUT).log --views $(PART_VIEWS) | tee $(LATENCY_OUT); test $${PIPESTATUS[0]} -eq 0

# Cells of the clk tree by branch, with their power in the three
# workloads of the power runs
TREE_DB       ?= $(TOP_FINAL)/6_final.odb
TREE_POWER    ?= build/power
TREE_OUT      ?= $(TOP_REPORTS)/clock_tree.rpt

clock-tree-top:
	TREE_DB=$(TREE_DB) $(TOP_ROUTER_RUN) $(TOP_FLOW)/clock_tree.tcl 2>&1 | tee $(TREE_OUT).log; test $${PIPESTATUS[0]} -eq 0
	python3 $(TOP_FLOW)/clock_tree.py $(TREE_OUT).log \
	  $(foreach run,workload quarter idle,--power $(run)=$(TREE_POWER)/top_$(run)/power/instances.tsv) \
	  | tee $(TREE_OUT); test $${PIPESTATUS[0]} -eq 0

HOLD_NETLIST  ?= $(TOP_FINAL)/6_final.v

HOLD_DB       ?= $(TOP_FINAL)/6_final.odb
HOLD_SPEF     ?= $(TOP_FINAL)/6_final.spef
HOLD_OUT      ?= $(TOP_REPORTS)/hold_buffers.rpt

hold-buffers-top:
	HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) PART_VIEWS=$(PART_VIEWS) FUNC_SDC=$(TOP_SDC) \
	  $(TOP_ROUTER_RUN) $(TOP_FLOW)/hold_launch.tcl > $(HOLD_OUT).log 2>&1
	python3 $(TOP_FLOW)/hold_buffers.py $(HOLD_NETLIST) --launch $(HOLD_OUT).log --lef $(PART_LEF) \
	  $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)
