# ======================================================================
# top.mk : tool command lines of the top flow
# ======================================================================

# ----------------------------------------------------------------------
# Synthesis of the top, partitions as boxes
# ----------------------------------------------------------------------
# arguments: SDC OUT_DIR THREADS PARTITION_LIB SOURCES..
SYNTH_TOP_RUN   = $(SYNTH_TOOL) tools/synth_top.tcl
