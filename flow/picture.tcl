# ------------------------------------------------------------------------------
# picture.tcl : image of the placed layout
# ------------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir $::env(FLOW_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $build_dir/6_place.def

# cells, macros and pins, without the supply straps
save_image -resolution 3.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize $build_dir/6_place.png]
