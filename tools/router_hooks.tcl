# ======================================================================
# router_hooks.tcl : router steps of its own in both flows
# ======================================================================
# The stage scripts under flow/ call these procedures. Another router
# takes a file with the same procedures.

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Without a bound the tree builder spends skew on data paths, which
# moves the port registers away from the mean arrival.
proc tree_options {} {
    return [list -max_skew $::env(CTS_MAX_SKEW)]
}

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------
# Rounds of setup, hold and limit repair after detailed routing, each
# routed and extracted again, and undone if it loses.
proc routed_repair {} {
    set platform $::env(PLATFORM_DIR)
    set_extraction_rules_file $platform/rcx_patterns.rules
    repair_routed_timing -rounds 3 \
        -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}

# ----------------------------------------------------------------------
# Final timing as sign-off reads it
# ----------------------------------------------------------------------
# The router times the inputs of a gate that one net drives as switching
# together, which the sign-off timer does not: an AO33x2 at SS took
# 4.7 ps more, and the shift mode's worst path 5.4 ps.
proc signoff_timing {} {
    set_joint_inputs 0
}

# ----------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------
# Opens, dead ends and rings by metal alone.
proc wiring_check {} {
    set faults [check_wiring]
    if {$faults} { error "wiring: $faults faults" }
}

# ----------------------------------------------------------------------
# Nets under case analysis
# ----------------------------------------------------------------------
# scan_en is constant in both modes, so its port net is repaired for
# limits only when ports under case analysis are included.
proc case_port_repair {} {
    repair_design -case_ports
}

# ----------------------------------------------------------------------
# Layout of the own cells
# ----------------------------------------------------------------------
proc write_cell_layout {tech cells empty path} {
    write_gds -tech $tech -cells $cells -allow_empty $empty $path
}
