# ------------------------------------------------------------------------------
# floorplan_pin_south.sed : ring_in_valid moved to the south edge
# ------------------------------------------------------------------------------

# The pin keeps its x. Its square is 0.6 um, so a centre at y = 0.3 um puts it
# on the south edge of the die.
/^    - ring_in_valid + NET/,/;/s/FIXED ( \([0-9]*\) [0-9]* ) N ;/FIXED ( \1 300 ) N ;/
