# ======================================================================
# cts_pre.tcl : SRAM clock pins off the tree, tree options
# ======================================================================

source $::env(ROUTER_HOOKS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The tree builder would give the SRAMs a tree of their own and clock
# them well ahead of the registers around them. Their clock pins are
# taken off before the tree is built and hung on its leaves after it.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set iterm [$inst findITerm clk]
    lappend ::sram_clocks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
}

# The spare islands' clock gates leave clk until the tree is built, since
# on it they reshaped the tree's upper levels and the MAC lanes missed
# setup by up to 17 ps.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_i*_icg_* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
    }
}

# The coarse clock gates stand at the roots of their branches and drive
# the inferred gates, so the builder balances each gated branch through
# two gate levels against the free-running registers.
set ::env(CTS_ARGS) [list \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -apply_ndr $::env(CTS_NDR) \
    {*}[tree_options]]
