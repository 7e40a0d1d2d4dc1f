# ======================================================================
# m6_bands.tcl : M6 tracks reserved for the array's operand buses
# ======================================================================

# Every period of 32 rows (135 M6 tracks) holds one band of 45 tracks,
# a third of the layer, centred in the period. The partition height is a
# whole number of periods, so the bands stand alike in every orientation.
set m6_band_period 8.64
set m6_band_height 2.88
set m6_band_offset [expr {($m6_band_period - $m6_band_height) / 2.0}]
