.. ----------------------------------------------------------------------------
.. 13_signoff_rebuilt.rst : whole sign-off of the routable layout
.. ----------------------------------------------------------------------------

=================================================
Runs 19 and 20: whole sign-off, routable layout
=================================================

1. Setup
========

Both layouts were built by ``make gds`` on 8 threads from the committed
scripts with the changes of record 12, run 19 at commit 7209a62 and run 20
with the pair move of the branch balance added (the commit after it). The
whole flow from synthesis to GDS took under three minutes. Each layout then
took the whole sign-off and, for run 20, the project's own checks with the
power that the run measured:

::

    signoff run signoff/vvp.toml -j 11 -D flow_dir=build/flow --record --out build/signoff/vvp
    make own-checks POWER_ACTIVITY=build/signoff/vvp/power/instances.tsv

Each sign-off took about 35 minutes, and DRC was the last check to end.

2. Verdict
==========

Both runs ended ``SIGNOFF PASS vvp: 29 passed``, with frozen, rebuilt, levels,
faults and record not applicable. Run 20's figures are those in
``runs/signoff.csv``. Every own check passed on run 20: the four-state reset
simulation on the RTL, the synthesized and the final netlist, the shift
through all eight chains of the final netlist, drop and electromigration at
the typical and slow corners, TopMetal2 spacing, and the clock tree in both
modes at the slow and fast corners.

3. Figures
==========

The main figures are listed below, from the sign-off report unless marked as
the project's own, against run 15 (record 11).

=====================================  ===================  ===================  ===================
Figure                                 Run 15               Run 19               Run 20
=====================================  ===================  ===================  ===================
Setup slack, func, slow                +0.091 ns            +0.858 ns            +0.742 ns
Setup slack, shift, slow               +21.88 ns            +22.88 ns            +21.81 ns
Hold slack, all corners and modes      +0.109 ns            +0.100 ns            +0.105 ns
Clock latency, skew (all sinks)        2.04, 0.41 ns        1.91, 0.19 ns        1.91, 0.20 ns
Port skew                              0.40 ns              0.072 ns             0.075 ns
clk_core skew at registers (own)       0.113 ns             not run              0.084 ns
Macro clock lead, slow (own)           0.37 to 0.45 ns      not run              0.36 to 0.46 ns
Power, turnaround window, typical      75.5 mW              72.4 mW              72.5 mW
Drop (sign-off, typical)               0.14%                0.25%                0.25% (3.00 mV)
Drop at 1.25 x peak, slow (own)        3.54 mV              not run              5.58 mV (0.52%)
Worst Metal1 rail at 1.25 x (own)      0.157 mA/um          not run              0.120 mA/um
Global route overflow (edges)          198                  0                    0
Placed cells                           44,518               37,948               37,652
Hold cells                             6,397                810                  811
Cell area, no fill                     845,351 um2          777,080 um2          780,016 um2
Wire length                            4.17 m               3.54 m               3.53 m
DRC, router violations, LVS            0, 0, pass           0, 0, pass           0, 0, pass
=====================================  ===================  ===================  ===================

The drop rose with the narrow via stacks of record 12 and stays under a third
of the limit (21.6 mV at 1.25 times peak). Setup slack grew with the shorter
wires, and the single ECO round met every limit.

4. Notes
========

DRC reported that density was not checked, and DRC and LVS treat the SRAM
macros as black boxes. The ECO round's incremental global route left one gcell
edge in run 19 and two in run 20 over the adjusted capacity, each with free
tracks, in the middle column gap beside the band 3 east macros; detailed
routing finished with no violation. The own checks were not run on run 19's
layout, since run 20 replaced it.
