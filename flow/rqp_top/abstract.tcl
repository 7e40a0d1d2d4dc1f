# ======================================================================
# abstract.tcl : LEF and timing view of the placed partition
# ======================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set ::env(LIB_CORNER) $::env(ABSTRACT_CORNER)

# The partition's own libraries, without a view of the partition.
unset -nocomplain ::env(PARTITION_LIB)
read_db $::env(ABSTRACT_DB)
source $flow_dir/load.tcl
read_sdc $::env(ABSTRACT_SDC)

# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
# Every layer that the partition uses is closed over its whole area, so
# the top routes over it on M7 alone and reaches its pins at the edge.
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------
estimate_parasitics -placement
write_timing_model -library_name rqp_part_[string tolower $::env(ABSTRACT_CORNER)] \
    -cell_name rqp_part $::env(ABSTRACT_LIB)
