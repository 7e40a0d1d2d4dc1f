# ======================================================================
# handoff_sdc_bad.sdc : constraints that lean on the sign-off helper
# ======================================================================
# Times in ps, capacitance in fF.

create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 150 [get_ports in_valid]
set_input_delay  {*}$outside -min 0   [get_ports in_valid]
set_output_delay {*}$outside -max 150 [get_ports in_ready]
set_output_delay {*}$outside -min 0   [get_ports in_ready]
