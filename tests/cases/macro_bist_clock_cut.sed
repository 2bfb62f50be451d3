# ------------------------------------------------------------------------------
# macro_bist_clock_cut.sed : a macro's BIST clock pin taken off its leaf net
# ------------------------------------------------------------------------------

s/ ( u_lane0\.u_slab0\.u_macro A_BIST_CLK )//
