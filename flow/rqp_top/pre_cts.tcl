# ======================================================================
# pre_cts.tcl : port buffers and SRAM clock pins before the tree
# ======================================================================

# Hooks are sourced inside a procedure of the flow, so this file runs
# itself again at global level.
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

source [file join [file dirname [file normalize [info script]]] layout.tcl]
source $flow_dir/modes.tcl
set_repair_cells

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------
# Every switching port meets a buffer of its own again, since the repair
# after placement may take them out, and the later repairs keep them.
set_opt_config {*}$::env(PORT_BUFFER_CONFIG)
buffer_ports -buffer_cell $::env(PORT_BUFFER)
source $flow_dir/../common/spare_padding.tcl
detailed_placement

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------
# The tree builder would put the SRAMs on the tree of the partitions,
# well ahead of the registers that they talk to. Their clock pins are
# taken off before the tree is built and hung on it afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend srams [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
}

# ----------------------------------------------------------------------
# Gates at the heads of the branches
# ----------------------------------------------------------------------
# Every register of a branch stands behind its root gate, its branch gate
# and a gate that synthesis inferred, so the branch is the deepest part
# of the tree and sets the latency of the top's registers. The root and
# branch gates therefore take GATE_CELL, which drives its branch with
# fewer buffers and a shorter setup time for the enable.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        [regexp {^u_(root|gate)_\w+\.u_icg$} [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $::env(GATE_CELL)]
    }
}

# ----------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------
set_cts_config \
    -root_buf  BUFx16f_ASAP7_75t_L \
    -buf_list  $::env(CTS_BUF_LIST) \
    -apply_ndr root_only
