# -----------------------------------------------------------------------------
# clock_slew_limit.sdc : functional mode with a clk_core slew limit
# -----------------------------------------------------------------------------

source constraints/func.sdc

# below the 0.26 ns that the tree gives at the slow corner
set_max_transition -clock_path 0.15 [get_clocks clk_core]
