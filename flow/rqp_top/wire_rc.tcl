# ======================================================================
# wire_rc.tcl : layer and wire values, clock wires on M5
# ======================================================================

# The platform estimates clock wires with an average of all layers, at
# about 51 ohm/um, where the trunks are routed on M5 at 19.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
