.. ----------------------------------------------------------------------------
.. 03_floorplan_check.rst : floorplan check on a rotated macro
.. ----------------------------------------------------------------------------

=========================================
Run 3: floorplan check on a rotated macro
=========================================

The floorplan check was run once on a deliberately bad copy of the placed
DEF, with the lower slab macro of lane 0 turned from MX (``FS``) to R180
(``S``), to show that it fails:

::

    sed '/u_lane0.u_slab0.u_macro RM_/s/ FS ;/ S ;/' build/flow/6_place.def > build/flow/rotated.def
    make check-floorplan CHECK_INPUT=build/flow/rotated.def

It reported one miss and stopped make with a non-zero exit:

::

    MISS macro band 1           u_lane0.u_slab0.u_macro west lower R180 pins up FIRM
    check_floorplan: 1 misses

On the placed database itself every item passes: outline and utilization,
macro bands and orientation, channels, spine width, keep-outs, pin sides,
supply pins, the eight chains and their clocks, the scan enable tree and the
routing layers.
