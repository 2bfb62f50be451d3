# ------------------------------------------------------------------------------
# picture.tcl : image of a placed or routed layout
# ------------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir $::env(FLOW_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
set stage   [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_place"}]
set image     "$build_dir/$stage.png"
if {[info exists ::env(PICTURE_FILE)] && $::env(PICTURE_FILE) ne ""} {
    set image $::env(PICTURE_FILE)
}
read_def $build_dir/$stage.def

# cells, macros and pins, without the supply straps
save_image -resolution 3.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize $image]
