# -----------------------------------------------------------------------------
# shift.sdc : scan shift mode, both clocks at 20 MHz
# -----------------------------------------------------------------------------

set core_period       50.0
set ring_period       50.0
set test_mode_level   1
set scan_enable_level 1

source [file join [file dirname [info script]] vvp.sdc]
