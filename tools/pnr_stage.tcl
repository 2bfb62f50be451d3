# ------------------------------------------------------------------------------
# pnr_stage.tcl : laypnr hook that names a stage's end checks
# ------------------------------------------------------------------------------
# Under --no-guess and --run-record laypnr ends each run with its own checks.
# Before clock tree synthesis hold and clock limits are not yet meaningful, so a
# stage names the checks that apply to it (PNR_CHECKS), then runs its script.

if {[info exists ::env(PNR_CHECKS)] && $::env(PNR_CHECKS) ne ""} {
    check_run $::env(PNR_CHECKS)
}
source $::env(PNR_SCRIPT)
