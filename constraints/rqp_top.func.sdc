# ======================================================================
# rqp_top.func.sdc : top constraints, functional mode
# ======================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk  -period 833.3 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Crossings between pclk and clk
# ----------------------------------------------------------------------
# The two clocks are asynchronous. Every crossing goes through a
# request and acknowledge handshake whose data is held while the request
# is up, so the path is bounded to one core period for the synchronizer
# to see settled data, and hold is not checked across the boundary.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
# The same bound from the APB side into the core.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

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
set_load 10 [all_outputs]
set_load 5  [get_ports {out_data[*] out_valid out_last scale_data[*] scale_valid}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------
# rst_n is asynchronous to clk at the pin and enters through a two-stage
# synchronizer, so it keeps a bound of one core period from its port
# delay and its hold is not checked.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports rst_n]
# Hold on an asynchronous input has no meaning.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# activations, from the DMA fabric on the west edge
set_input_delay  {*}$core_outside -max 400 [get_ports {act_data[*] act_valid}]
set_input_delay  {*}$core_outside -min 0   [get_ports {act_data[*] act_valid}]
set_output_delay {*}$core_outside -max 400 [get_ports act_ready]
set_output_delay {*}$core_outside -min 0   [get_ports act_ready]

# coefficients, from the DMA fabric on the north edge
set_input_delay  {*}$core_outside -max 480 [get_ports {coef_data[*] coef_valid}]
set_input_delay  {*}$core_outside -min 0   [get_ports {coef_data[*] coef_valid}]
set_output_delay {*}$core_outside -max 480 [get_ports coef_ready]
set_output_delay {*}$core_outside -min 0   [get_ports coef_ready]

# INT4 output, to the abutting array
set_output_delay {*}$core_outside -max 360 [get_ports {out_data[*] out_valid out_last}]
set_output_delay {*}$core_outside -min 0   [get_ports {out_data[*] out_valid out_last}]
set_input_delay  {*}$core_outside -max 360 [get_ports out_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports out_ready]

# scales, to the abutting array
set_output_delay {*}$core_outside -max 360 [get_ports {scale_data[*] scale_valid}]
set_output_delay {*}$core_outside -min 0   [get_ports {scale_data[*] scale_valid}]
set_input_delay  {*}$core_outside -max 360 [get_ports scale_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports scale_ready]

# core reset, from the clock pin
# rst_n is asynchronous and bounded by a maximum delay that ignores clock
# latency, so its budget counts from the clock edge at the pin. Counted
# from the registers' mean arrival, the tree's latency would come off
# that bound.
set_input_delay  -clock clk -max 400 [get_ports rst_n]
set_input_delay  -clock clk -min 0   [get_ports rst_n]

# APB4, with its reset timed as an APB input
set_input_delay  {*}$apb_outside -max 4000 [get_ports presetn]
set_input_delay  {*}$apb_outside -min 0    [get_ports presetn]
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set_input_delay  {*}$apb_outside -max 4000 $apb_in
set_input_delay  {*}$apb_outside -min 0    $apb_in
set_output_delay {*}$apb_outside -max 4000 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_outside -min 0    [get_ports {prdata[*] pready pslverr}]

# scan
set_input_delay  {*}$core_outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]
