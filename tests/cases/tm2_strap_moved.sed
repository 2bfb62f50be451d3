# ------------------------------------------------------------------------------
# tm2_strap_moved.sed : VDD strap moved 3 um from a VSS strap
# ------------------------------------------------------------------------------

# The 30 um VDD strap at y = 2,718.78 um moves 27 um north, to 3 um below the
# VSS strap at y = 2,778.78 um, over the whole width of the block.
/^    - VDD /,/^    - VSS /s/^\( *NEW TopMetal2 30000 + SHAPE STRIPE ( 0\) 2718780 ) ( 1906560 2718780 )/\1 2745780 ) ( 1906560 2745780 )/
