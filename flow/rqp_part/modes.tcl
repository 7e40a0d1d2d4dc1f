# ======================================================================
# modes.tcl : both modes at every corner, wire values, cell choice
# ======================================================================
# Sourced after read_db, and again once the clock tree is built.

# ----------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------
# The corners of corners.tcl are the scenes of the functional mode. The
# shift mode gets a scene at each corner too, so that every repair sees
# the scan paths.
read_sdc -mode func  $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

set scene_names [lmap scene [get_scenes] { get_name $scene }]
foreach corner $corners {
    set scene [string tolower $corner]_shift
    if {$scene ni $scene_names} {
        define_scene $scene -mode shift -liberty [dict get $corner_libraries $corner]
    }
}
set_mode func

# ----------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------
# Repair must not bring flops without a scan twin, clock gates or the
# fractional sizes that the platform bars.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDF* ICG*}
