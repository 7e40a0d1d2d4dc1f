# ======================================================================
# rqp_part.func.sdc : partition constraints, functional mode
# ======================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Functional mode holds scan enable low, so every flop takes its D input
# and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 12 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
# Every partition port is driven by, or drives, a flop of the top in the
# spine corridor, at most about 60 um away on M4. One side of a transfer
# at SS, from the kit's tables:
#   clock to QN of a top flop (DFFHQNx2, 3 fF)         65
#   BUFx4 repeater driving 60 um of M4 (12 fF)         40
#   wire delay of 60 um of M4 (1.2 kohm, 11 fF)         5
#   clock arrival spread between the two registers     30
#   sum 140, input and output delay set to            150
# Output loads are the 60 um of M4 and a buffer input, about 12 fF.
# The minimum delays are 0, because the arrival spread can cancel the
# clock to Q time of the far register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset, already synchronized at the top
set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# activation beats
set activation_in [get_ports {in_data[*] in_valid in_start in_swap in_blocks[*]}]
set_input_delay  {*}$outside -max 150 $activation_in
set_input_delay  {*}$outside -min 0   $activation_in
set_output_delay {*}$outside -max 150 [get_ports in_ready]
set_output_delay {*}$outside -min 0   [get_ports in_ready]

# coefficient words
set coefficient_in [get_ports {coef_data[*] coef_addr[*] coef_valid}]
set_input_delay  {*}$outside -max 150 $coefficient_in
set_input_delay  {*}$outside -min 0   $coefficient_in
set_output_delay {*}$outside -max 150 [get_ports coef_ready]
set_output_delay {*}$outside -min 0   [get_ports coef_ready]

# local maximum to the scale loop
set maximum_out [get_ports {max_data[*] max_special max_valid}]
set_output_delay {*}$outside -max 150 $maximum_out
set_output_delay {*}$outside -min 0   $maximum_out

# scale and reciprocal from the scale loop
set reciprocal_in [get_ports {recip_scale[*] recip_sig[*] recip_valid}]
set_input_delay {*}$outside -max 150 $reciprocal_in
set_input_delay {*}$outside -min 0   $reciprocal_in

# INT4 words
set quantized_out [get_ports {quant_data[*] quant_valid}]
set_output_delay {*}$outside -max 150 $quantized_out
set_output_delay {*}$outside -min 0   $quantized_out
set_input_delay  {*}$outside -max 150 [get_ports quant_ready]
set_input_delay  {*}$outside -min 0   [get_ports quant_ready]

# memory test
set memory_test_in [get_ports {bist_active bist_ce bist_we bist_addr[*] bist_wdata bist_cmp bist_expect}]
set_input_delay  {*}$outside -max 150 $memory_test_in
set_input_delay  {*}$outside -min 0   $memory_test_in
set_output_delay {*}$outside -max 150 [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0   [get_ports {bist_fail[*]}]

# scan
set_input_delay  {*}$outside -max 150 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 150 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
