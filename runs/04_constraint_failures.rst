.. ----------------------------------------------------------------------------
.. 04_constraint_failures.rst : placement stops on constraint faults
.. ----------------------------------------------------------------------------

=============================================
Run 4: placement stops on faulty constraints
=============================================

The placement stage was run twice on copies of the constraints in
``build/flow_demo``, each with one fault, to show that ``make place`` stops
with a non-zero exit.

1. A constraint that matches nothing
====================================

An input delay on ports that do not exist (``s_axis_tkeep*``) was added after
``constraints/func.sdc``:

::

    make place FLOW_DIR=build/flow_demo SDC=build/flow_demo/unmatched.sdc

    [ERROR STA-0366] port 's_axis_tkeep*' not found.
    make: *** [Makefile:71: build/flow_demo/6_place.odb] Error 1

2. An unconstrained endpoint
============================

``m_axis_tvalid`` was left out of the frame DMA outputs in a copy of
``constraints/vvp.sdc``, so it had no output delay:

::

    make place FLOW_DIR=build/flow_demo SDC=build/flow_demo/sdc/func.sdc

    [ERROR STA-9764] check_setup: 1 unconstrained endpoint(s), first m_axis_tvalid.
    make: *** [Makefile:71: build/flow_demo/6_place.odb] Error 1

3. Supply pins and macros
=========================

A supply pin on no net stops the power grid and placement stages, which
check every instance's supply pins after the grid and again after the last
cells are added; the scan output buffers were the first case found. A macro
off the manufacturing grid, outside the die or over another macro stops the
floorplan stage, and the detailed placement check covers the placed
database.
