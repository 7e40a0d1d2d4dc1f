# ======================================================================
# abstract_top.tcl : abstract of the routed top for the engine
# ======================================================================

# Every layer that the top uses is closed over its whole area. The M6
# bands are opened again afterwards, from the top's routing blockages, and
# M9 gives way to the supply straps as pins, where the bumps land.
read_db $::env(FINAL_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
