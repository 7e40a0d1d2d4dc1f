# ======================================================================
# macros.tcl : SRAM row along the north edge
# ======================================================================
# West to east: u_tok0 (MY) | normalizer and quantizer | u_tok1 (R0)
# u_coef0 (MY) | MAC lanes | u_coef1 (R0) | control and ports | pins.
# The kit's macro has its pins on the west edge in R0, so each pair
# faces its logic channel.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------
# Find the SRAMs
# ----------------------------------------------------------------------
set rams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    foreach wrapper {u_tok0 u_tok1 u_coef0 u_coef1} {
        if {[regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} {
            dict set rams $wrapper $inst
        }
    }
}
if {[dict size $rams] != 4} {
    error "macros: expected u_tok0, u_tok1, u_coef0 and u_coef1, found [dict keys $rams]"
}

# ----------------------------------------------------------------------
# Channel widths
# ----------------------------------------------------------------------
# The SRAMs stand in one row along the north edge. Their footprint with
# halos is 4 widths and 5 halos long: u_tok0 at the west edge has no
# west halo, and u_tok1 and u_coef0 stand back to back.
set ram       [[ord::get_db] findMaster fakeram_256x128]
set ram_w     [expr {[$ram getWidth] / double($dbu)}]
set ram_h     [expr {[$ram getHeight] / double($dbu)}]
set halo      $::env(MACRO_HALO)
set blocked_w [expr {4 * $ram_w + 5 * $halo}]

lassign $::env(CHANNEL_SHARES) share_token share_mac share_control
set free_w      [expr {$width - $blocked_w}]
set channel_tok [expr {$share_token * $free_w}]
set channel_mac [expr {$share_mac * $free_w}]

set ram_y       [expr {$height - $ram_h}]
set x_tok0      0.0
set x_tok1      [expr {$ram_w + 2 * $halo + $channel_tok}]
set x_coef0     [expr {$x_tok1 + $ram_w}]
set x_coef1     [expr {$x_coef0 + $ram_w + 2 * $halo + $channel_mac}]

# ----------------------------------------------------------------------
# Placement and halos
# ----------------------------------------------------------------------
set halo_dbu [expr {round($halo * $dbu)}]
foreach {wrapper x orient} [list \
        u_tok0  $x_tok0  MY \
        u_tok1  $x_tok1  R0 \
        u_coef0 $x_coef0 MY \
        u_coef1 $x_coef1 R0] {
    set inst [dict get $rams $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $ram_y] -orientation $orient
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    set box [$inst getBBox]
    puts [format "macros: %-8s %-40s at %8.3f %8.3f %s" $wrapper [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
