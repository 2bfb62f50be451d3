# ------------------------------------------------------------------------------
# floorplan.tcl : outline, macro bands, halos and rows
# ------------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design vvp
set block [ord::get_db_block]
set db    [ord::get_db]

# ==============================================================================
# Area of the scan-inserted netlist
# ==============================================================================
# Flip-flops are counted at the size of the scan flop that replaces them, so the
# outline holds the netlist that the scan stage makes from this one.

set scan_master [$db findMaster $scan_flop_master]
set scan_area   [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
set macro_area  0.0
set cell_area   0.0
set flop_count  0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[llength [lmap pattern $cells_not_counted { if {![string match $pattern $name]} continue; set pattern }]]} {
        continue
    } elseif {[$master isSequential] && $name ne $clock_gate_master} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ==============================================================================
# Outline
# ==============================================================================
# Width is rounded up to whole sites and height to whole rows; the spine takes
# what the two macro columns and their three gaps leave.

set columns_width [expr {2 * $macro_width + 3 * $macro_gap}]
set core_area     [expr {($macro_area + $cell_area) / $target_utilization}]
set width         [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set spine         [expr {$width - $columns_width}]
set widened       0

if {$spine < $least_spine} {
    set width   [expr {ceil(($columns_width + $least_spine) / $site_width) * $site_width}]
    set spine   [expr {$width - $columns_width}]
    set widened 1
}
set height [expr {ceil($aspect * $width / $row_height) * $row_height}]

if {[llength $frozen_outline] == 2} {
    lassign $frozen_outline width height
    set spine   [expr {$width - $columns_width}]
    set widened 0
    puts "floorplan: outline frozen at $width x $height um"
}

# The core stands one site in from the east and west edges and one row in from
# the north and south edges, since rows start on whole rows. Cells of the outer
# rows, their rails and the rails' via stacks reach up to 0.63 um beyond the
# row, and would otherwise cross the outline that the abstract gives the chip.
set core_margin_x $site_width
set core_margin_y $row_height
set core_box [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
set utilization [expr {($macro_area + $cell_area) / (($width - 2 * $core_margin_x) * ($height - 2 * $core_margin_y))}]

puts [format "floorplan: %d flip-flops counted as %s" $flop_count $scan_flop_master]
puts [format "floorplan: macro area      %10.0f um2" $macro_area]
puts [format "floorplan: cell area       %10.0f um2 (scan-inserted, no fill, decap or tap)" $cell_area]
puts [format "floorplan: outline         %8.2f x %8.2f um" $width $height]
puts [format "floorplan: spine width     %8.2f um" $spine]
puts [format "floorplan: utilization     %8.1f %%" [expr {100 * $utilization}]]
if {$widened} {
    puts [format "floorplan: widened to keep the spine at %.0f um; utilization is below %.0f %% for that reason" \
        $least_spine [expr {100 * $target_utilization}]]
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core_box -site CoreSite
make_flow_tracks

# ==============================================================================
# Macro bands
# ==============================================================================
# Four bands from north to south. In each band the lower macro (MX) and the
# upper macro (R0) face each other across one channel. The backs of
# neighbouring bands stand one macro gap apart, and the height left over goes
# to the four channels, where the register rows and the lane logic sit at the
# pins. Logic between the backs of two bands would reach its pins only over the
# macros, where Metal5 and TopMetal1 also carry the grid.

set tall_height    [microns [[$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight]]
set back_gap       $macro_gap
set channel_height [expr {($height - 2 * $edge_gap - 8 * $tall_height - 3 * $back_gap) / 4.0}]
if {$channel_height < $least_channel} {
    error "floorplan: bands do not fit the height ($channel_height um channels)"
}
set band_height [expr {2 * $tall_height + $channel_height}]
puts [format "floorplan: channel %.1f um, gap between bands %.1f um" $channel_height $back_gap]

set west_x [expr {floor(($spine + $macro_gap) / $site_width) * $site_width}]
set east_x [expr {floor(($west_x + $macro_width + $macro_gap) / $site_width) * $site_width}]

foreach entry [plan_macros] {
    lassign $entry band column place name
    set inst     [$block findInst $name]
    set master   [$inst getMaster]
    set m_height [microns [$master getHeight]]
    set band_top [expr {$height - $edge_gap - ($band - 1) * ($band_height + $back_gap)}]
    set pin_low  [expr {$band_top - $tall_height - $channel_height}]
    set pin_high [expr {$band_top - $tall_height}]
    set x        [expr {$column eq "west" ? $west_x : $east_x}]
    if {$place eq "lower"} {
        set y      [expr {ceil(($pin_low - $m_height) / $row_height) * $row_height}]
        set orient MX
    } else {
        set y      [expr {floor($pin_high / $row_height) * $row_height}]
        set orient R0
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: band %d %-4s %-5s %-3s (%8.2f %8.2f) %s" $band $column $place $orient $x $y $name]
}

# ==============================================================================
# Rows, halos and channel mouths
# ==============================================================================
# Rows are cut beside the macros (the column gaps and the spine edge) and one
# row above and below them, so that no cell rail ends against a macro edge where
# it could not reach the grid. The closed side of each macro also gets a hard
# blockage as deep as the halo, while the register rows of the channel start one
# row from the pins.

cut_rows -halo_width_x $halo -halo_width_y $row_height

foreach entry [plan_macros] {
    lassign $entry band column place name
    set box [[$block findInst $name] getBBox]
    set x1  [expr {[microns [$box xMin]] - $halo}]
    set x2  [expr {[microns [$box xMax]] + $halo}]
    if {$place eq "lower"} {
        set y1 [expr {max(0, [microns [$box yMin]] - $halo)}]
        set y2 [microns [$box yMax]]
    } else {
        set y1 [microns [$box yMin]]
        set y2 [expr {min($height, [microns [$box yMax]] + $halo)}]
    }
    create_blockage -region [list [expr {max(0, $x1)}] $y1 [expr {min($width, $x2)}] $y2]
}

# A band whose column has no upper macro, or a lower macro shorter than the
# others, keeps the space that a full pair would take free of logic too.
# Logic there would sit at the back of the next band's macros and reach their
# channel only over them.
set slots {}
foreach entry [plan_macros] {
    lassign $entry band column place name
    dict set slots $band $column $place [[$block findInst $name] getBBox]
}
foreach band {1 2 3 4} {
    set band_top    [expr {$height - $edge_gap - ($band - 1) * ($band_height + $back_gap)}]
    set band_bottom [expr {$band_top - $band_height}]
    foreach column {west east} {
        set x  [expr {$column eq "west" ? $west_x : $east_x}]
        set x1 [expr {max(0, $x - $halo)}]
        set x2 [expr {min($width, $x + $macro_width + $halo)}]
        if {![dict exists $slots $band $column upper]} {
            create_blockage -region [list $x1 [expr {$band_top - $tall_height}] $x2 [expr {min($height, $band_top + $halo)}]]
            puts [format "floorplan: band %d %s upper slot kept free of logic" $band $column]
        }
        if {[dict exists $slots $band $column lower]} {
            set low [microns [[dict get $slots $band $column lower] yMin]]
            if {$low - $band_bottom > $halo} {
                create_blockage -region [list $x1 [expr {max(0, $band_bottom - $halo)}] $x2 $low]
                puts [format "floorplan: band %d %s kept free of logic below the lower macro" $band $column]
            }
        }
    }
}

# Soft blockages at both ends of each channel keep the buses' way into the
# spine and out to the east edge free of logic during global placement.
for {set band 1} {$band <= 4} {incr band} {
    set band_top [expr {$height - $edge_gap - ($band - 1) * ($band_height + $back_gap)}]
    set y1 [expr {$band_top - $tall_height - $channel_height + $register_rows * $row_height}]
    set y2 [expr {$band_top - $tall_height - $register_rows * $row_height}]
    create_blockage -soft -region [list [expr {$west_x - $macro_gap}] $y1 [expr {$west_x + $mouth_depth}] $y2]
    create_blockage -soft -region [list [expr {$width - $macro_gap - $mouth_depth}] $y1 $width $y2]
}

# ==============================================================================
# Column gaps closed to vertical signals
# ==============================================================================
# The 10 um gaps between the columns and at the east edge hold about 27 vertical
# tracks, and routes between the east channels of two bands took them as the
# shortest way, until some gap edges overflowed. Beside every macro the gaps are
# closed on the vertical layers below the grid, so a route between bands takes
# the spine or TopMetal1 over the macros. At channel height they stay open for
# the horizontal buses.

set tech [$db getTech]
set gap_layers {Metal2 Metal4}
set closed_gaps 0
foreach entry [plan_macros] {
    set box [[$block findInst [lindex $entry 3]] getBBox]
    set gap_x1 [$box xMax]
    set gap_x2 [dbu $width]
    foreach other [plan_macros] {
        set other_box [[$block findInst [lindex $other 3]] getBBox]
        set other_x [$other_box xMin]
        if {$other_x >= $gap_x1 && $other_x < $gap_x2 && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            set gap_x2 $other_x
        }
    }
    if {$gap_x2 - $gap_x1 > [dbu [expr {2 * $macro_gap}]]} {
        continue
    }
    foreach layer $gap_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] $gap_x1 [$box yMin] $gap_x2 [$box yMax]
    }
    incr closed_gaps
}
puts "floorplan: column gaps closed on [join $gap_layers { and }] beside $closed_gaps macros"

# ==============================================================================
# Checks and output
# ==============================================================================

# macros inside the die, on the manufacturing grid, apart from each other
set boxes {}
foreach entry [plan_macros] {
    set inst [$block findInst [lindex $entry 3]]
    set box  [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % [dbu 0.005] != 0} {
            error "floorplan: [$inst getName] is off the manufacturing grid"
        }
    }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [dbu $width] || [$box yMax] > [dbu $height]} {
        error "floorplan: [$inst getName] lies outside the die"
    }
    foreach other $boxes {
        lassign $other x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps another macro"
        }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set settings [open $build_dir/floorplan_settings.tcl w]
puts $settings "# written by flow/floorplan.tcl"
foreach name {width height spine utilization widened cell_area west_x east_x back_gap channel_height} {
    puts $settings [list set $name [set $name]]
}
puts $settings [list set planned_macro_area $macro_area]
puts $settings [list set planned_flops $flop_count]
close $settings

stage_done 2_floorplan
