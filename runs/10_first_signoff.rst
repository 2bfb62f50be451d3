.. ---------------------------------------------------------------------------
.. 10_first_signoff.rst : first whole sign-off run on the routed layout
.. ---------------------------------------------------------------------------

==============================================
Run 14: first whole sign-off on the routed GDS
==============================================

1. Setup
========

The whole sign-off ran on the routed layout of run 13, rebuilt from the
committed scripts after the clock-tree nets were renamed (commit de56c5a), in
its own out folder and with 8 cores:

::

    signoff run signoff/vvp.toml -j 8 -D flow_dir=build/flow2 --out build/signoff-f2

It took 41 minutes. The same scripts rebuilt in build/flow after the outline
was frozen gave a byte-identical final DEF and netlist, so the figures hold for
the frozen outline too. An earlier attempt on the run-13 layout stopped in the
netlist checks, because a clock-tree buffer and its net shared one name
(``Cannot add cell `\clock_band_1'``); that run was stopped during DRC.

2. Verdict
==========

The run ended ``SIGNOFF FAIL``. The checks are listed below.

============================================  ===================================================
Result                                        Checks
============================================  ===================================================
pass                                          lock, design, bench, coverage, mutants, size, equiv,
                                              rtl, crossings, placement, macros, grid, routing,
                                              antenna, drc, lvs, corners, parasitics, slack, clocks,
                                              sdc, constrained, exceptions, goals
fail                                          gatesim, structure, electrical
error                                         power, ir, record
not applicable                                frozen, rebuilt, levels, faults
============================================  ===================================================

Lines from the report:

::

    FAIL  structure    unread_input: 24 unread inputs not listed under [[allow]]: s_axis_tdata[16] ...
    FAIL  electrical   slew/func/slow_1p08V_125C: 5 pins over; worst u_proj.u_top0.u_macro/A_DIN[28]
                       1.238 ns (at most 0.5952); capacitance: rebuffer24492/X 319.1 fF (at most 300)
    FAIL  gatesim      final/test=workload: BENCH FAIL ... ERROR  scan_out not 0 in functional mode
    ERROR power, ir    the workload fails on the final netlist (the same scan_out check)
    ERROR record       no runs/signoff.csv yet

3. Figures
==========

The main figures are listed below.

===============================  ==================
Figure                           Value
===============================  ==================
Setup slack, slow, func          +0.071 ns
Hold slack, fast, func           +0.098 ns
Clock latency, skew (slow)       2.03 ns, 0.30 ns
Clock-pin slew (typical)         139 ps
Port skew                        0.102 ns
Placed cells                     44,081
Utilization (with repair cells)  54.8%
Die                              1,906.56 x 2,861.46 um
Router violations, DRC           0, 0
Turnaround                       2,092 cycles, 8,368 pixel-cycles
===============================  ==================

4. Diagnosis and fixes
======================

The layout's chains drive ``scan_out`` from their last flops, while the
Interface specification promises 0 in functional mode and the bench checks it,
so every gate-level run failed at its first cycle and power and drop could not
be measured. The chain outputs are now gated with ``scan_en`` in the scan
stage. The flow view, which leaves ``scan_en`` free, excludes the paths from
``scan_en`` to ``scan_out`` with a written reason, since sign-off holds
``scan_en`` constant in both modes.

The 24 unread inputs are the lower bytes of the samples of lanes 1 to 3, which
carry no function because the amplitude is the upper byte. They are listed
under ``[[allow]]`` with that reason.

The slew misses sit on macro inputs at the ends of long nets that the ECO
rounds left, and sign-off's extraction reads such nets about 10% heavier than
the flow's. The ECO round now also buffers every macro input whose slew at the
slow corner exceeds 0.30 ns right at the pin.

Not checked in this run: the project's own drop and electromigration script on
the workload's power, which needs the power that this run could not produce.
