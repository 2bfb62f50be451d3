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
# Parasitics, one SPEF a corner
# ==============================================================================
# The layout is extracted once by OpenROAD's extractor, as sign-off extracts
# it (flow/extract.tcl), and each corner's SPEF is that extraction with the
# corner's capacitance scale in its C_UNIT line. Where sign-off's SPEF of a
# corner is at hand, its scale must be the same.

proc spef_capacitance_unit {text file} {
    set units [regexp -all -inline -line {^\*C_UNIT\s+(\S+)\s+PF\s*$} $text]
    if {[llength $units] != 2} {
        error "views: $file has no single *C_UNIT line in PF"
    }
    return [lindex $units 1]
}

if {$view eq "parasitics"} {
    set nominal_file $view_dir/vvp_nominal.spef
    if {![file readable $nominal_file]} {
        error "views: no extraction $nominal_file"
    }
    set stream [open $nominal_file]
    set nominal [read $stream]
    close $stream
    file delete $nominal_file
    if {[spef_capacitance_unit $nominal $nominal_file] != 1} {
        error "views: the extraction is not written in units of 1 pF"
    }

    foreach corner $::env(VIEW_CORNERS) {
        set scale [dict get $corner_capacitance_scale $corner]
        set signoff_file $::env(SIGNOFF_SPEF_DIR)/[lindex [dict get $corner_libraries $corner] 0].spef
        if {[file exists $signoff_file]} {
            set stream [open $signoff_file]
            set head [read $stream 4096]
            close $stream
            set signoff_scale [spef_capacitance_unit $head $signoff_file]
            if {$signoff_scale != $scale} {
                error "views: $corner scale $scale, but sign-off's $signoff_file has $signoff_scale"
            }
            puts "views: $corner capacitance scale $scale, as in $signoff_file"
        } else {
            puts "views: $corner capacitance scale $scale, not compared (no $signoff_file)"
        }
        set stream [open $view_dir/vvp_$corner.spef w]
        puts -nonewline $stream [regsub -line {^\*C_UNIT\s+1\s+PF\s*$} $nominal "*C_UNIT $scale PF"]
        close $stream
    }
    puts "views: vvp_{[join $::env(VIEW_CORNERS) ,]}.spef written"
}

# ==============================================================================
# Timing model, one corner and mode a session
# ==============================================================================
# With several corners loaded the fast model would take the slow corner's
# clock-to-output, so each corner runs alone. The constraints are a copy
# without set_driving_cell, since the model would count the driver of the
# clock port into every arc. They are read before the parasitics, because a
# load set after read_spef is timed wrongly until the SPEF is read again.

if {$view eq "timing"} {
    set corner [lindex $corners 0]
    set mode   $::env(VIEW_MODE)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $view_dir/vvp_$corner.spef
    set model vvp_${mode}_$corner
    write_timing_model -library_name $model -cell_name vvp $view_dir/$model.lib
    puts "views: $model.lib written from vvp_$corner.spef"
}

# ==============================================================================
# Abstract and netlists
# ==============================================================================

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/vvp.lef
    write_verilog $view_dir/vvp.v
    write_verilog -include_pwr_gnd $view_dir/vvp_pg.v
    puts "views: vvp.lef, vvp.v and vvp_pg.v written"
}

# ==============================================================================
# Constraints of one mode
# ==============================================================================

if {$view eq "constraints"} {
    set mode $::env(VIEW_MODE)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    write_sdc $view_dir/vvp_$mode.sdc
    puts "views: vvp_$mode.sdc written"
}
