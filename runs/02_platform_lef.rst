.. ----------------------------------------------------------------------------
.. 02_platform_lef.rst : early sign-off read of the placed DEF
.. ----------------------------------------------------------------------------

==============================================
Run 2: placed DEF and the sign-off view of LEF
==============================================

1. Failure
==========

The early sign-off run (``make early``) on the placed DEF of run 1 failed in
its placement, sdc, constrained and exceptions items before any check was
made. Its layout export could not read the DEF:

::

    LEF file: /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef, created 19 layers, 70 vias
    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop2Array).
    [ERROR ODB-0421] DEF parser returns an error!
    SIGNOFF FAIL vvp (not signed off): 1 passed; failed: placement, sdc, constrained, exceptions

2. Cause and fix
================

The flow read the kit's own technology LEF, whose via rules for the top
metals are named ``viaTop1Array`` and ``viaTop2Array``. Sign-off reads the
DEF back with the technology LEF of the kit's flow platform, where the same
rules have other names, so the grid's vias in the DEF had no rule. The flow
now reads the platform's LEFs in place (``flow/setup.tcl``, and the
synthesis script for its wire estimate). The platform's technology LEF lacks
the wide TopMetal2 spacing rule of the kit (5 um beside lines over 5 um wide
that run together for more than 50 um). The grid keeps it by construction:
its TopMetal2 straps are 30 um wide with 30 um between them.

3. After
========

::

    PASS  lock         2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL vvp (not signed off): 4 passed; not applicable: placement

The placement figures did not change (run 1).
