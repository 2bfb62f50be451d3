# ------------------------------------------------------------------------------
# views.tcl : hand-off views of the final layout
# ------------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
read_db $build_dir/final.odb
set_flow_rc

set view_dir $build_dir/views
file mkdir $view_dir
set view $::env(VIEW)

# ==============================================================================
# Timing model and parasitics, one corner a session
# ==============================================================================
# With several corners loaded the fast model would take the slow corner's
# clock-to-output, so each corner runs alone. The constraints are a copy
# without set_driving_cell, since the model would count the driver of the
# clock port into every arc.

if {$view eq "timing"} {
    set corner [lindex $corners 0]
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    extraction_setup
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $view_dir/vvp_$corner.spef
    read_spef $view_dir/vvp_$corner.spef
    write_timing_model -library_name vvp_$corner -cell_name vvp $view_dir/vvp_$corner.lib
    puts "views: vvp_$corner.lib and vvp_$corner.spef written"
}

# ==============================================================================
# Abstract, netlist and constraints
# ==============================================================================

if {$view eq "abstract"} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    write_abstract_lef -bloat_occupied_layers $view_dir/vvp.lef
    write_verilog $view_dir/vvp.v
    write_sdc $view_dir/vvp_func.sdc
    puts "views: vvp.lef, vvp.v and vvp_func.sdc written"
}
