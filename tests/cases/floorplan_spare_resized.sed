# ------------------------------------------------------------------------------
# floorplan_spare_resized.sed : spare flop of cluster 00 sized up
# ------------------------------------------------------------------------------

# A repair that sized a spare up would leave its cluster without the flop of
# the mix.
/^    - spare_00_flop_0 /s/ sg13g2_sdfrbp_1 / sg13g2_sdfrbp_2 /
