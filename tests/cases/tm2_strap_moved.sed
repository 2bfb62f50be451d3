# ------------------------------------------------------------------------------
# tm2_strap_moved.sed : VDD strap moved 3 um from a VSS strap
# ------------------------------------------------------------------------------

# The 30 um VDD strap at y = 2,715 um moves 27 um north, to 3 um below the
# VSS strap at y = 2,775 um, over the whole width of the block.
/^    - VDD /,/^    - VSS /s/^\( *NEW TopMetal2 30000 + SHAPE STRIPE ( 0\) 2715000 ) ( 1906560 2715000 )/\1 2742000 ) ( 1906560 2742000 )/
