# ======================================================================
# top.mk : tool command lines of the top flow
# ======================================================================

# ----------------------------------------------------------------------
# Synthesis of the top, partitions as boxes
# ----------------------------------------------------------------------
# arguments: SDC OUT_DIR THREADS PARTITION_LIB SOURCES..
SYNTH_TOP_RUN   = $(SYNTH_TOOL) tools/synth_top.tcl

# ----------------------------------------------------------------------
# Make flow on the router
# ----------------------------------------------------------------------
# The stock stages run on the router. Its tree builder bounds skew only
# when asked, and its repairs take port buffers out unless told to keep
# them; the hooks under flow/rqp_top pass these options on unchanged.
TOP_ROUTER_VARS = OPENROAD_EXE=$(shell command -v $(ROUTER_TOOL)) \
                  STAGE_HOOKS=$(abspath tools/router_hooks.tcl) \
                  CTS_ARGS='-max_skew 25' \
                  PORT_BUFFER_CONFIG='-keep_port_buffers 1'

# ----------------------------------------------------------------------
# Views and measurements of the routed top
# ----------------------------------------------------------------------
# argument: the script
TOP_ROUTER_RUN  = $(ROUTER_TOOL) -exit -no_splash -no_init -threads $(TOP_THREADS)
