# -----------------------------------------------------------------------------
# vvp.sdc : clocks, port budgets and crossings of every mode
# -----------------------------------------------------------------------------

# -- Clocks -------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -- Test mode and scan enable ------------------------------------------------

# The flow sets ::test_ports_free to 1 and leaves both inputs free, so that scan
# shift and the reset bypass are timed at the functional clocks and get hold
# repair. Sign-off reads the modes as written.
if {![info exists ::test_ports_free] || !$::test_ports_free} {
    # test_mode selects the reset synchronizer bypass, 0 in func and 1 in shift and capture
    set_case_analysis $test_mode_level [get_ports test_mode]
    # scan_en selects the scan input of every flop and opens the clock gates, 1 in shift only
    set_case_analysis $scan_enable_level [get_ports scan_en]
}

# -- On-chip variation --------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -- Port drive and load ------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# -- Beamformer stream, clk_core ----------------------------------------------

set core_outside      [at_mean_arrival clk_core]
set beamformer_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser* s_axis_tlast}]

set_input_delay  {*}$core_outside -max 3.75 $beamformer_inputs
set_input_delay  {*}$core_outside -min 0.0  $beamformer_inputs
set_output_delay {*}$core_outside -max 3.75 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0  [get_ports s_axis_tready]

# -- Frame DMA stream, clk_core -----------------------------------------------

set dma_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser* m_axis_tlast}]

set_output_delay {*}$core_outside -max 3.3 $dma_outputs
set_output_delay {*}$core_outside -min 0.0 $dma_outputs
set_input_delay  {*}$core_outside -max 3.3 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# -- Core reset and test ports, clk_core --------------------------------------

# Test ports get 40% of their clock period in every mode, near the share of
# the streams. test_mode and scan_en are timed on clk_core alone, so their
# paths into clk_ring registers fall under the crossing bounds below.
set core_test_budget  [expr {0.4 * $core_period}]
set core_test_inputs  [get_ports {rst_core_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max $core_test_budget $core_test_inputs
set_input_delay  {*}$core_outside -min 0.0               $core_test_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0.0               $core_test_outputs

# rst_core_n is asserted asynchronously and released through the core reset
# synchronizer, so only its delay to the reset pins is bounded, to one period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# The release is retimed by the synchronizer, so removal at its first stages is not checked.
set_false_path -hold -from [get_ports rst_core_n]

# -- Register ring, clk_ring --------------------------------------------------

set ring_outside [at_mean_arrival clk_ring]
set ring_inputs  [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]

set_input_delay  {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0  $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0  $ring_outputs

# -- Ring reset and test ports, clk_ring --------------------------------------

set ring_test_budget [expr {0.4 * $ring_period}]

set_input_delay  {*}$ring_outside -max $ring_test_budget [get_ports {rst_ring_n scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0.0               [get_ports {rst_ring_n scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0               [get_ports {scan_out[7]}]

# rst_ring_n is asserted asynchronously and released through the ring reset
# synchronizer, so only its delay to the reset pins is bounded, to one period.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports rst_ring_n]
# The release is retimed by the synchronizer, so removal at its first stages is not checked.
set_false_path -hold -from [get_ports rst_ring_n]

# -- Crossings between clk_core and clk_ring ----------------------------------

# The clocks are asynchronous. Every request, acknowledge and the core's
# running flag pass through a two-stage synchronizer, and held fields are taken
# only under the synchronized request, at least one destination period later.
# Each direction is therefore bounded to one clk_core period, with no hold check.
# In capture the tester pulses only one of the two clocks in each pattern and
# holds the other, at least one period after the last shift edge, so no
# crossing is launched and captured in one capture cycle and the bounds stand.

# Ring to core: configuration request, held fields and status acknowledge, within one clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring to core: hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Core to ring: status request, held status, configuration acknowledge and running flag, within one clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Core to ring: hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# -- Flow view of the test ports ----------------------------------------------

if {[info exists ::test_ports_free] && $::test_ports_free} {
    # Flow view only: scan_en gates every scan_out and reaches it through the
    # whole scan_en buffer tree, and scan_out[7] belongs to clk_ring. The tester
    # changes scan_en only with the clocks held, and sign-off holds scan_en
    # constant in every mode, where these paths do not exist. Left in, they
    # would have the flow's repair buffer the tree for a path that never runs.
    set_false_path -from [get_ports scan_en] -to [get_ports {scan_out*}]
    # Flow view only: for the same reason no scan_en change meets a clock edge,
    # and the tester's slowest step is the shift period of 50 ns, six clk_core
    # periods. Timed at one period, its paths to every scan flop and clock gate
    # would have the repair speed up the whole tree. Hold stays at the launch
    # edge.
    set_multicycle_path -setup 6 -from [get_ports scan_en]
    set_multicycle_path -hold 5 -from [get_ports scan_en]
}
