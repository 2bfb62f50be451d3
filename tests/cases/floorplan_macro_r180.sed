# ------------------------------------------------------------------------------
# floorplan_macro_r180.sed : lane 0 lower slab macro turned R180
# ------------------------------------------------------------------------------

# MX (FS) becomes R180 (S) in the placed DEF.
/^    - u_lane0\.u_slab0\.u_macro RM_/s/ FS ;/ S ;/
