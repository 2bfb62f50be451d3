# ------------------------------------------------------------------------------
# turnaround_long_at_8.sed : width 8 with a turnaround of about 1,600 cycles
# ------------------------------------------------------------------------------

# the package's merge width
s/\(localparam int MERGE_PIXELS *= *\)[0-9][0-9]*;/\18;/

# 560 more cycles in the sweep state before the row update
s/if (step == 12'(STEPS + 4)) begin/if (step == 12'(STEPS + 564)) begin/
