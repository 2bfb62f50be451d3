# ------------------------------------------------------------------------------
# place.tcl : global placement, scan stitch, repair and detailed placement
# ------------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage 5_pdn
# the SDC brings the uncertainties and the 5 % early and late derates
read_flow_sdc
set_flow_rc
set block [ord::get_db_block]

set report_dir $build_dir/reports
file mkdir $report_dir

# ==============================================================================
# Read registers at the macro pins
# ==============================================================================
# Each SRAM's read data is registered at its pins, so the read path is the
# macro's access time and a short wire. Timing-driven placement would pull a
# read register toward its loads instead: the law table's stood 700 to 1,500
# um north of its macro, and buffers on that wire took 1.8 ns of the path.
# A strip of rows in front of the pins held the registers, but the placer
# still drew them along it toward their loads, and the memory test's class
# compares, whose sixteen inputs span the whole word, drew them up to 500 um
# from their pins. Each register reached from a data
# output therefore starts fixed in front of its own pin, in the nearest of
# the strip's rows with room, through global placement, and is released for
# legalization with the lanes' anchors. The next stage carries the distance
# to the loads.

set read_register_rows 6
set read_register_count 0
set read_registers [dict create]
set anchored {}
foreach entry [plan_macros] {
    lassign $entry band column place name
    set macro [$block findInst $name]
    set box   [$macro getBBox]
    set depth [dbu [expr {$read_register_rows * $row_height}]]
    if {$place eq "lower"} {
        set y1 [expr {[$box yMax] + [dbu $row_height]}]
        set y2 [expr {$y1 + $depth}]
    } else {
        set y2 [expr {[$box yMin] - [dbu $row_height]}]
        set y1 [expr {$y2 - $depth}]
    }
    set outputs {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin_x [lindex [$iterm getAvgXY] 1]
            lappend outputs [list $pin_x [get_pins [string map {\\ {}} "$name/[[$iterm getMTerm] getName]"]]]
        }
    }
    set registers {}
    foreach output $outputs {
        lassign $output pin_x output
        foreach pin [get_fanout -from $output -endpoints_only -flat] {
            set inst [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
            if {$inst eq "NULL" || [dict exists $read_registers [$inst getName]]} continue
            dict set read_registers [$inst getName] $name
            lappend registers [list $pin_x $inst]
        }
    }
    if {[llength $registers] == 0} {
        error "place: no read register found at $name"
    }
    incr read_register_count [llength $registers]

    # in front of its own pin, nearest row first
    set row_ends [lrepeat $read_register_rows [$box xMin]]
    foreach register [lsort -integer -index 0 $registers] {
        lassign $register pin_x inst
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set x [expr {$x / [dbu $site_width] * [dbu $site_width]}]
        set row -1
        for {set index 0} {$index < $read_register_rows} {incr index} {
            if {[lindex $row_ends $index] <= $x} {
                set row $index
                break
            }
        }
        if {$row < 0} {
            set row [lsearch -exact $row_ends [tcl::mathfunc::min {*}$row_ends]]
            set x [lindex $row_ends $row]
        }
        lset row_ends $row [expr {$x + $width}]
        if {$place eq "lower"} {
            set y [expr {$y1 + $row * [dbu $row_height]}]
        } else {
            set y [expr {$y2 - ($row + 1) * [dbu $row_height]}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend anchored $inst
    }
}
puts "place: read_registers_at_pins $read_register_count"

# ==============================================================================
# Lane registers anchored in their channel
# ==============================================================================
# Left free, the placer drew each lane's stepping registers toward the law
# table in band 4, and lane 1's position adder ended split between the east
# channels of bands 4 and 2, joined through the column gaps. A region would
# hold them, but the placer keeps every other cell, clock buffers included,
# out of a region. Each lane's registers therefore stand fixed on a grid in the
# middle of its slab's channel through global placement, where they draw their
# logic after them, and are released for legalization.

set lane_slots  {u_lane0 {1 west} u_lane1 {1 east} u_lane2 {2 west} u_lane3 {2 east}}
set anchor_box  {320.0 60.0}

lassign $anchor_box box_width box_height
foreach {lane slot} $lane_slots {
    lassign $slot band column
    foreach entry [plan_macros] {
        lassign $entry macro_band macro_column place name
        if {$macro_band != $band || $macro_column ne $column} continue
        set box [[$block findInst $name] getBBox]
        set x_middle [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$place eq "lower"} {
            set low [microns [$box yMax]]
        } else {
            set high [microns [$box yMin]]
        }
    }
    set registers {}
    foreach inst [$block getInsts] {
        if {[dict exists $read_registers [$inst getName]] || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
        if {[string match $lane.* [$inst getName]]} { lappend registers $inst }
    }
    set rows    [expr {int($box_height / $row_height)}]
    set columns [expr {int(ceil(double([llength $registers]) / $rows))}]
    set pitch   [expr {$box_width / $columns}]
    set x0      [expr {$x_middle - $box_width / 2}]
    set y0      [expr {floor((($low + $high) / 2 - $box_height / 2) / $row_height) * $row_height}]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
        set x [expr {floor(($x0 + ($index / $rows) * $pitch) / $site_width) * $site_width}]
        set y [expr {$y0 + ($index % $rows) * $row_height}]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        incr index
    }
    puts [format "place: %s anchored in band %d %s (%d registers)" $lane $band $column [llength $registers]]
}

# ==============================================================================
# Global placement and scan stitch
# ==============================================================================

set_dont_use {sg13g2_lgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_max_fanout 8 [current_design]

set_routing_layers -signal $signal_layers

global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}

set scan_step stitch
source [file dirname [info script]]/scan.tcl

# ==============================================================================
# Repair and detailed placement
# ==============================================================================
# repair_design also builds the buffer tree of scan_en and the chain ports.

estimate_parasitics -placement
repair_design

# ==============================================================================
# Shared tie cells at the macros
# ==============================================================================
# The repair gives every constant pin a tie cell of its own, which at the SRAMs'
# BIST inputs makes over 2,000 cells. Neighbouring BIST data, mask and address
# pins of one macro share one tie cell instead, since the macro ignores them
# while A_BIST_EN is low: at most 8 pins, the library's fanout limit, within
# 45 um along the pin edge, which is four data bits at the macro's 11.24 um bit
# pitch. Such a net stays a short run on Metal2 and Metal3 in the channel, and
# its metal area over one pin's gate area (0.2 um2) stays far below the kit's
# antenna ratio. The BIST enables and clock, A_DLY and the law table's write
# mask keep a tie cell each, so that no glitch coupled into a shared net can
# reach a pin that acts on it. The shared nets are held, since a later repair
# would otherwise split them again.

set tie_masters {sg13g2_tielo sg13g2_tiehi}
set tie_fanout  8
set tie_span    45.0

proc share_tie {group} {
    set shared [lindex $group 0 4]
    set first  [lindex $group 0 1]
    set last   [lindex $group end 1]
    lassign [[lindex $group 0 2] getAvgXY] found x y
    [lindex $group 0 3] setLocation [dbu [expr {($first + $last) / 2.0}]] $y
    foreach pin [lrange $group 1 end] {
        lassign $pin master x iterm tie net
        $iterm disconnect
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        $iterm connect $shared
    }
    if {[llength $group] > 1} {
        $shared setDoNotTouch 1
    }
    expr {[llength $group] - 1}
}

set ties_before [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_tie*]]
set ties_removed 0
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] {}]
foreach macro $macros {
    set tied {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} continue
        if {![regexp {^A_BIST_(DIN|BM|ADDR)\[} [[$iterm getMTerm] getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set tie [$driver getInst]
        set master [[$tie getMaster] getName]
        if {$master ni $tie_masters} continue
        lassign [$iterm getAvgXY] found x y
        lappend tied [list $master [microns $x] $iterm $tie $net]
    }
    foreach master $tie_masters {
        set group {}
        foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $tied $master]] {
            if {[llength $group] == $tie_fanout || ([llength $group] && [lindex $pin 1] - [lindex $group 0 1] > $tie_span)} {
                incr ties_removed [share_tie $group]
                set group {}
            }
            lappend group $pin
        }
        if {[llength $group]} {
            incr ties_removed [share_tie $group]
        }
    }
}
puts "place: tie_cells_before $ties_before"
puts "place: tie_cells_shared_away $ties_removed"

source [file dirname [info script]]/spares.tcl

detailed_placement
check_placement -verbose

# spare cells stay on the sites that they were legalized to
foreach inst [concat {*}[dict values [spare_clusters]]] {
    $inst setPlacementStatus FIRM
}

# new buffers, tie cells and scan output buffers join the supply nets
global_connect
check_supply_pins place

# ==============================================================================
# Constraint checks
# ==============================================================================
# Every endpoint must be timed, every register clocked and no loop left open,
# with the chains stitched, since an open scan input is untimed too.

check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report_dir/check_setup.rpt
set stream [open $report_dir/check_setup.rpt]
set problems [string trim [read $stream]]
close $stream
if {$problems ne ""} {
    write_db $build_dir/6_place_failed.odb
    puts $problems
    error "place: the constraints leave paths untimed (reports/check_setup.rpt)"
}

# ==============================================================================
# Supply and timing reports
# ==============================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/drv.rpt

set summary [open $report_dir/place_summary.txt w]
proc figure {stream key value} {
    puts $stream "$key $value"
    puts "place: $key $value"
}
figure $summary wns_ns  [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]
figure $summary tns_ns  [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
figure $summary hold_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Functional mode as sign-off reads it, with test_mode and scan_en held at 0.
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $report_dir/setup_paths_func.rpt
figure $summary func_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]
figure $summary func_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
unset_case_analysis [get_ports {test_mode scan_en}]

# spare cells apart from the function's
lassign [check_spares] spare_faults spare_cells spare_area
if {[llength $spare_faults]} {
    error "place: spare cells: [join [lrange $spare_faults 0 4] {, }]"
}
lassign [spare_reach] reach reach_cell

set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
figure $summary cells [expr {[llength [[ord::get_db_block] getInsts]] - $spare_cells}]
figure $summary cell_area_um2 [format %.0f [expr {$area - $spare_area}]]
figure $summary spare_cells $spare_cells
figure $summary spare_area_um2 [format %.0f $spare_area]
figure $summary spare_reach_um [format %.1f $reach]
puts "place: farthest from a spare cluster: $reach_cell"
close $summary

stage_done 6_place
write_def $build_dir/6_place.def
write_verilog $build_dir/6_place.v
