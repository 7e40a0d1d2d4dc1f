# ======================================================================
# synth_top.tcl : gatesyn synthesis of the top, partitions as boxes
# ======================================================================
# gatesyn tools/synth_top.tcl SDC OUT_DIR THREADS PARTITION_LIB SOURCES..
# An empty PARTITION_LIB leaves the partitions without timing arcs.

set sources [lassign $argv sdc out_dir threads partition_lib]
set top      rqp_top
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
# LVT first, so that it sets the units and gives the flops.
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/fakeram_256x128.lib

# A timing view of the placed partition, once one exists, times the
# paths into and out of the boxes instead of the default guesses.
if {$partition_lib ne "" && [file exists $partition_lib]} {
    read_liberty $partition_lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------
# The same bars as at the partition, so that the scan swap finds a twin
# for every flop.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF*
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
read_rtl -top $top -blackbox rqp_part {*}$sources

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}
set_reset_gates -where_needed

# One gate for each enable up to a whole 66-bit stage of the west channel,
# with the tree behind it. The wire to the registers then toggles with the
# stage's own load enable, not with the branch gate above it.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -max_bits 80

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------
write_netlist $out_dir/$top.v
report_results                   > $out_dir/results.rpt
report_cell_usage -flat          > $out_dir/cells.rpt
report_estimate -path_count 4    > $out_dir/estimate.rpt
report_checks -path_count 20     > $out_dir/paths.rpt
report_design_area               > $out_dir/area.rpt
