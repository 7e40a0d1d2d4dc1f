# ======================================================================
# rqp_top.shift.sdc : top constraints, scan shift mode
# ======================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Crossings between pclk and clk
# ----------------------------------------------------------------------
# In shift both clocks come from the tester at one period and in phase,
# so they are timed as one clock and no hold check between them is
# removed. The last chain passes from clk to pclk and back through two
# lockup latches (scan_lockup_0 on clk and scan_lockup_1 on pclk), and
# both hops are timed. The functional crossings stay timed into the
# flops' functional inputs too, although scan enable selects the scan
# input. The bound of one core period stays on both directions, as in
# functional mode.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
# The same bound from the APB side into the core.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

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
# Shift mode holds scan enable high, so every flop takes its scan input,
# every clock gate passes the clock and every SRAM enable is low.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# Every port has 4 ns each way in shift.

# activations
set_input_delay  {*}$core_outside -max 4000 [get_ports {act_data[*] act_valid}]
set_input_delay  {*}$core_outside -min 0   [get_ports {act_data[*] act_valid}]
set_output_delay {*}$core_outside -max 4000 [get_ports act_ready]
set_output_delay {*}$core_outside -min 0   [get_ports act_ready]

# coefficients
set_input_delay  {*}$core_outside -max 4000 [get_ports {coef_data[*] coef_valid}]
set_input_delay  {*}$core_outside -min 0   [get_ports {coef_data[*] coef_valid}]
set_output_delay {*}$core_outside -max 4000 [get_ports coef_ready]
set_output_delay {*}$core_outside -min 0   [get_ports coef_ready]

# INT4 output
set_output_delay {*}$core_outside -max 4000 [get_ports {out_data[*] out_valid out_last}]
set_output_delay {*}$core_outside -min 0   [get_ports {out_data[*] out_valid out_last}]
set_input_delay  {*}$core_outside -max 4000 [get_ports out_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports out_ready]

# scales
set_output_delay {*}$core_outside -max 4000 [get_ports {scale_data[*] scale_valid}]
set_output_delay {*}$core_outside -min 0   [get_ports {scale_data[*] scale_valid}]
set_input_delay  {*}$core_outside -max 4000 [get_ports scale_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports scale_ready]

# resets, timed like every other port while shifting
set_input_delay  {*}$core_outside -max 4000 [get_ports rst_n]
set_input_delay  {*}$core_outside -min 0    [get_ports rst_n]
set_input_delay  {*}$apb_outside  -max 4000 [get_ports presetn]
set_input_delay  {*}$apb_outside  -min 0    [get_ports presetn]

# APB4
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set_input_delay  {*}$apb_outside -max 4000 $apb_in
set_input_delay  {*}$apb_outside -min 0    $apb_in
set_output_delay {*}$apb_outside -max 4000 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_outside -min 0    [get_ports {prdata[*] pready pslverr}]

# scan
set_input_delay  {*}$core_outside -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]
