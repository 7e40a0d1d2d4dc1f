# ======================================================================
# footprint.tcl : reserved M6 bands and signal pins
# ======================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

source $::env(PART_SCRIPTS)/bands.tcl
source $::env(PART_SCRIPTS)/pins.tcl
