# ======================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ======================================================================
# gatesyn tools/synth.tcl TOP SDC OUT_DIR THREADS SOURCES..

set sources [lassign $argv top sdc out_dir threads]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
# LVT first: it sets the units and is the base threshold. RVT and SLVT
# are offered beside it, and the SLVT share is checked after the run.
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/fakeram_256x128.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------
# Every flop must have a scan twin with the same clock edge, because
# the flow swaps flops for scan flops after the floorplan. DFFHQx4 and
# DFFLQx4 drive Q, which no scan flop has, and the set/reset flop has
# none. Latches are barred too, and scan flops come only from the flow.
# The fractional sizes are those the platform bars.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF*
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
read_rtl -top $top {*}$sources

# Register names and polarities stay as written, so that the sign-off
# checks and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
set_reset_gates -where_needed

# Enables that the clock can afford become the kit's ICG. Its SE pin is
# tied off here and taken to scan_en by the scan step of the flow.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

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
