.. ---------------------------------------------------------------------------
.. 11_signoff_pass.rst : whole sign-off on the frozen, rebuilt layout
.. ---------------------------------------------------------------------------

=============================================
Run 15: whole sign-off on the rebuilt layout
=============================================

1. Setup
========

The layout was rebuilt by ``make gds`` from the committed scripts after the
fixes of run 14 (``scan_out`` gated by ``scan_en``, the unread sample bytes
allowed, slow macro inputs buffered in the ECO, wider ECO margins) and with the
outline frozen. The whole sign-off then ran with its figures recorded:

::

    signoff run signoff/vvp.toml -j 11 --record --out build/signoff/vvp

It took 34 minutes, of which DRC took 29. The project's own checks ran after it
on the same layout, with the power that it measured:

::

    make own-checks POWER_ACTIVITY=build/signoff/vvp/power/instances.tsv

2. Verdict
==========

The run ended ``SIGNOFF PASS vvp: 29 passed``. Not applicable: frozen,
rebuilt, levels and faults (none configured), and record, whose figures this
run wrote to ``runs/signoff.csv``. Every own check passed: the four-state reset
simulation on the RTL, the synthesized and the stitched netlist, the shift
through all eight chains, drop and electromigration at the typical and slow
corners, TopMetal2 spacing, and the clock tree in both modes at the slow and
fast corners.

3. Figures
==========

The main figures are listed below, from the sign-off report unless marked as
the project's own.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup slack, func, slow                +0.091 ns
Hold slack, func and shift, fast       +0.109 ns
Setup slack, shift, slow               +21.88 ns
Clock latency, skew                    2.04 ns, 0.41 ns (all sinks, macros too)
Clock-pin slew, typical                123 ps
Port skew                              0.40 ns
Power, turnaround window, typical      75.5 mW (macros 27.9, clock 11.1)
Drop (sign-off, typical)               1.67 mV, 0.14%
Drop at 1.25 x peak (own)              3.19 mV typical, 3.54 mV slow
Worst strap and via current (own)      0.57 mA/um on TopMetal2 (limit 11.2);
                                       0.11 mA a TopVia2 cut (limit 7)
TopMetal2 spacing (own)                30 um minimum between wide straps
Macro clock lead, slow (own)           0.37 to 0.45 ns at all 15 macros
clk_core skew at registers (own)       0.113 ns
Synthesized cells                      27,188
Placed cells                           44,518, of which 6,397 hold cells
Utilization with repair cells          54.9%
DRC, router violations, LVS            0, 0, pass
Turnaround                             2,092 cycles, 8,368 pixel-cycles
=====================================  ==========================================

4. Notes
========

DRC reported that density was not checked, and it treats the SRAM macros as
black boxes, as LVS does. Global routing left 198 gcell edges over capacity
before detailed routing, which then finished with no violation. The hold
repair added 6,397 delay and buffer cells, most on scan data inputs, where
the chains cross between clock-gate branches.
