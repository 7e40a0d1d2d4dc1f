# ======================================================================
# handoff_sdc_clean.sdc : constraints with a literal reference pin
# ======================================================================
# Times in ps, capacitance in fF.

create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_propagated_clock [all_clocks]

set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]

set outside_pin [get_pins {u_lane[12].u_mac.product[8]$_DFFE_PP_/CLK}]
set_input_delay  -clock clk -reference_pin $outside_pin -max 150 [get_ports {in_data[*] in_valid}]
set_input_delay  -clock clk -reference_pin $outside_pin -min 0   [get_ports {in_data[*] in_valid}]
set_output_delay -clock clk -reference_pin $outside_pin -max 150 [get_ports in_ready]
set_output_delay -clock clk -reference_pin $outside_pin -min 0   [get_ports in_ready]
