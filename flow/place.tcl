# ------------------------------------------------------------------------------
# place.tcl : global placement, scan stitch, repair and detailed placement
# ------------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage 5_pdn
# the SDC brings the uncertainties and the 5 % early and late derates
read_flow_sdc
set_flow_rc

set report_dir $build_dir/reports
file mkdir $report_dir

# ==============================================================================
# Global placement and scan stitch
# ==============================================================================

set_dont_use {sg13g2_lgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_max_fanout 8 [current_design]

set_routing_layers -signal $signal_layers

global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

set scan_step stitch
source [file dirname [info script]]/scan.tcl

# ==============================================================================
# Repair and detailed placement
# ==============================================================================
# repair_design also builds the buffer tree of scan_en and the chain ports.

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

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

set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
figure $summary cells [llength [[ord::get_db_block] getInsts]]
figure $summary cell_area_um2 [format %.0f $area]
close $summary

stage_done 6_place
write_def $build_dir/6_place.def
write_verilog $build_dir/6_place.v
