# ======================================================================
# modes.tcl : both modes at every corner, clock wires, cell choice
# ======================================================================
# The flow reads the functional constraints alone. They are read again
# under the mode func, and the shift mode gets a scene at each corner
# too, so that every repair sees the scan paths. Sourced once the flow
# has read its database, and again after the clock tree is built.

read_sdc -mode func  $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

set scene_names [lmap scene [get_scenes] { get_name $scene }]
foreach corner $::env(CORNERS) {
    set scene ${corner}_shift
    if {$scene ni $scene_names} {
        define_scene $scene -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
    }
}
set_mode func

# The top takes max_valid, quant_valid and coef_ready into logic of its
# own without a register, and the scan outputs through to its ports, with
# less room than their 150 ps budget leaves. The flow holds them to
# FAST_OUTPUT_DELAY ps so that they leave the partition soon after the
# clock, where the budget alone left them 450 ps of slack and slow edges.
set_output_delay {*}[at_mean_arrival clk] -max $::env(FAST_OUTPUT_DELAY) \
    [get_ports {max_valid quant_valid coef_ready scan_out[*]}]

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
