# ======================================================================
# tools.mk : tool names and command lines
# ======================================================================
# Every other make file reaches the tools only through these variables.

THREADS        ?= 4

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# arguments: TOP SDC OUT_DIR THREADS SOURCES..
SYNTH_TOOL      = gatesyn
SYNTH_RUN       = $(SYNTH_TOOL) tools/synth.tcl

# ----------------------------------------------------------------------
# Floorplan, placement and routing
# ----------------------------------------------------------------------
# argument: the stage script
ROUTER_TOOL     = laypnr
ROUTER_RUN      = $(ROUTER_TOOL) -exit -no_splash -no_init -threads $(THREADS)
# The flow's make file takes the router in place of OpenROAD.
ROUTER_EXE      = $(shell command -v $(ROUTER_TOOL))

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
# arguments: -f FILES.f [--top TOP] [--seed N]
SIM_TOOL        = poppy
SIM_RUN         = $(SIM_TOOL) sim

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------
# argument: the job file, one folder above its inputs
EQUIV_TOOL      = eqcheck
EQUIV_RUN       = $(EQUIV_TOOL) --config

# ----------------------------------------------------------------------
# Layout pictures (open tool)
# ----------------------------------------------------------------------
PICTURE_EXE     = $(shell command -v openroad)
PICTURE_RUN     = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_splash -no_init -threads $(THREADS)

# ----------------------------------------------------------------------
# Extraction for the final report of the change (open tool)
# ----------------------------------------------------------------------
# argument: the script. The router's extraction is not the one that
# sign-off reads (runs/eco-timing-1.rst).
EXTRACT_EXE     = $(shell command -v openroad)
EXTRACT_RUN     = $(EXTRACT_EXE) -exit -no_splash -no_init -threads $(THREADS)

# ----------------------------------------------------------------------
# Equivalence of the placed partition with its RTL
# ----------------------------------------------------------------------
.PHONY: equiv-part equiv-part-final
equiv-part: place-part
	python3 tools/equiv.py --design designs/rqp_part.json --netlist $(PART_RESULTS)/3_place.v \
	  --hints $(PART_OBJECTS)/synth/hints --out $(PART_OBJECTS)/equiv --clock clk \
	  --remove-port scan_out --hold scan_en=0

# The routed partition against its RTL; the spare flops, which the RTL
# lacks, hold in the functional mode and are dropped by the proof
equiv-part-final:
	python3 tools/equiv.py --design designs/rqp_part.json --netlist $(PART_DIR)/final/rqp_part.v \
	  --hints $(PART_OBJECTS)/synth/hints --out $(PART_OBJECTS)/equiv_final --clock clk \
	  --remove-port scan_out --hold scan_en=0

