# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of vvp at the slow corner
# ------------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl; settings come from the environment (tools/flow.mk).

set out_dir   $env(SYNTH_DIR)
set netlist   $env(SYNTH_NETLIST)
set rtl_files $env(SYNTH_RTL)
set sdc_file  $env(SYNTH_SDC)
set kit       $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $env(THREADS)

# libraries: cells first (they set the units), macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# technology LEF of the layout, so wires are estimated from its layers and not
# from the library's wire-load model
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# cells kept out of the mapping
# Every flop is mapped to sg13g2_dfrbp_1 so that the scan stage swaps one master
# for sg13g2_sdfrbp_1. Clock gates come only from the RTL wrapper. Pad cells
# stay out because the kit's I/O library is never read.
set_dont_use {
    sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_*
    sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# register rules for signoff's RTL check and for eqcheck
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach file $rtl_files {
    read_rtl $file
}
read_rtl -top vvp
link_design vvp

# the SDC sources signoff's port-budget helper
read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay, whatever their enable
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_design_area > $out_dir/area.rpt
write_netlist $netlist
write_register_record $out_dir/registers.tsv
