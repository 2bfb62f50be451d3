# ------------------------------------------------------------------------------
# route.tcl : global route, repair, antennas, fill, detailed route
# ------------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage 7_cts
set ::clock_tree_built 1
read_flow_sdc
set_flow_rc

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set_dont_use {sg13g2_lgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_max_fanout 8 [current_design]

set setup_margin 0.05
set hold_margin  0.05
set diode_master sg13g2_antennanp
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc figure {stream key value} {
    puts $stream "$key $value"
    puts "route: $key $value"
}

proc timing_figures {stream stage} {
    global corners
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        figure $stream ${stage}_${corner}_wns_ns  [format %.3f [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
        figure $stream ${stage}_${corner}_tns_ns  [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
        figure $stream ${stage}_${corner}_hold_ns [format %.3f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    # functional mode as sign-off reads it
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    figure $stream ${stage}_func_wns_ns  [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]
    figure $stream ${stage}_func_hold_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]
    unset_case_analysis [get_ports {test_mode scan_en}]
}

set summary [open $report_dir/route_summary.txt w]

# ==============================================================================
# Global route
# ==============================================================================

set_global_routing

set first_overflow [counted_global_route -allow_congestion -congestion_report_file $report_dir/congestion_first.rpt]
figure $summary first_route_overflow_edges $first_overflow
estimate_parasitics -global_routing
timing_figures $summary first_route

# ==============================================================================
# Repair on the global routes
# ==============================================================================
# Routes around the macro bands are longer than the placement estimate, so
# slew and timing are repaired again and the touched nets routed anew.

# A route between bands in the east column runs through the spine, since
# the column gaps are closed, so wires longer than 800 um get repeaters.
set wire_length 800

set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design -max_wire_length $wire_length
repair_timing -setup -setup_margin $setup_margin
set hold_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $hold_before}]
detailed_placement
set overflow [counted_global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion.rpt]
figure $summary repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
figure $summary hold_cells $hold_cells

# The incremental route lays the repair's new nets around the standing wires
# and can leave an edge over capacity that the first route did not. Every net
# is then routed again from scratch, with rip-up over the whole block.
figure $summary incremental_overflow_edges $overflow
if {$overflow > 0} {
    set overflow [counted_global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt]
}

estimate_parasitics -global_routing
timing_figures $summary global_route

figure $summary overflow_edges $overflow
write_guides $report_dir/route_guides.txt

# Detailed routing starts only from a global route within capacity, because an
# overflowed edge comes back as shorts or long detours there.
if {$overflow > 0} {
    close $summary
    error "route: $overflow gcell edges over capacity after repair (reports/congestion.rpt)"
}

# ==============================================================================
# Antennas and fill
# ==============================================================================

repair_antennas $diode_master -ratio_margin 10
detailed_placement
check_placement -verbose

# filler only, since decap cells next to the rails break Metal1 spacing
filler_placement $fill_masters
global_connect
check_supply_pins route

# ==============================================================================
# Detailed route
# ==============================================================================

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
global_connect

set antenna_nets [check_antennas -report_file $report_dir/antenna.rpt]
figure $summary antenna_nets $antenna_nets

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set stream [open $report_dir/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $stream]]
    close $stream
}
figure $summary drc_violations $violations

# The database and DEF are written before extraction, which drops the
# router's patches.
stage_done 8_route
write_def $build_dir/8_route.def

# ==============================================================================
# Timing on extracted wires
# ==============================================================================

extraction_setup
extract_parasitics -for_timing -ext_model_file $extraction_rules
timing_figures $summary routed
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $report_dir/route_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $report_dir/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_drv.rpt

set wire 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        set wire [expr {$wire + [[$net getWire] getLength]}]
    }
}
figure $summary wire_length_um [format %.0f [microns $wire]]
close $summary
