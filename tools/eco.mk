# ======================================================================
# eco.mk : tool command lines of the metal-only change
# ======================================================================

# ----------------------------------------------------------------------
# Mapping of the changed cones onto the spare library
# ----------------------------------------------------------------------
# arguments: LIBERTY NETLIST CONES. No path is timed, so synthesis maps
# for area, which keeps the patch within the islands' cells.
eco_map = $(SYNTH_TOOL) --top eco_cones --threads 1 --lib $(1) -o $(2) $(3)

# ----------------------------------------------------------------------
# Routing of the patch
# ----------------------------------------------------------------------
# The stage script runs on the router with its hooks.
ECO_ROUTER_RUN = STAGE_HOOKS=$(abspath tools/router_hooks.tcl) \
                 $(ROUTER_TOOL) -exit -no_splash -no_init -threads $(TOP_THREADS)
