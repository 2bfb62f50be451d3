# -----------------------------------------------------------------------------
# func.sdc : functional mode, clk_core 120 MHz, clk_ring 25 MHz
# -----------------------------------------------------------------------------

set core_period       8.333
set ring_period       40.0
set test_mode_level   0
set scan_enable_level 0

source [file join [file dirname [info script]] vvp.sdc]
