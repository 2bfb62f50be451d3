# ------------------------------------------------------------------------------
# model_slow_as_fast.sed : slow functional model under the fast one's name
# ------------------------------------------------------------------------------

s/^library (vvp_func_slow)/library (vvp_func_fast)/
