.. ----------------------------------------------------------------------------
.. 09_routed_gds.rst : full flow to GDS and sign-off timing
.. ----------------------------------------------------------------------------

====================================================
Runs 12 and 13: full flow to GDS and sign-off timing
====================================================

1. Setup
========

``make gds`` ran the whole flow on 8 threads from the current RTL (27,155
synthesized cells, 7,266 registers, ``MERGE_PIXELS`` 4) through synthesis, floorplan, pins, scan,
grid, placement, clock tree, route, the ECO rounds and the GDS merge. The
sign-off timing groups then ran on the result:

::

    signoff run signoff/vvp.toml --only slack,electrical,clocks --out build/signoff-timing

2. Failures on the way
======================

Each of the following stopped ``make`` once and was mended as stated.

=========================================  =====================================================
Stop                                        Cause and fix
=========================================  =====================================================
scan: chain 1 has no flop with reset       The new netlist left one placement strip with only
                                           flops without reset. A strip without a good last
                                           flop now takes one from the strip below it.
24 unconstrained endpoints after the tree  The 24 beamformer inputs that the sequencer leaves
                                           unread become endpoints of their own once the input
                                           delay refers to a register's clock pin. Each now
                                           drives a buffer, and every other port has a buffer
                                           too, as the electrical check asks.
Commands without a scene (STA-1556)        Allowed for the stages that time two corners.
LEF rules the router leaves (DRT-9890)     Allowed: density goes to the DRC deck and current
                                           density to the grid check.
A 1 ns slew limit from global route on     1,313 more buffers, overflow on 1,217 gcell edges,
                                           61 router violations and 280 antenna nets. The limit
                                           was taken out again.
=========================================  =====================================================

3. Stage figures
================

The figures of each stage are listed below, from the stages' own summaries in
``build/flow/reports``. Slacks are at the slow corner in the functional mode,
hold at both corners.

======================  =============  ==============  ==================  ============
Figure                  Clock tree     Global route    Detailed route      ECO rounds
======================  =============  ==============  ==================  ============
Setup WNS               +0.564 ns      -2.690 ns       -3.840 ns           +0.212 ns
Hold WNS                +0.050 ns      -0.065 ns       -0.035 ns           +0.079 ns
Overflow (gcell edges)                 899
Router violations                                      0                   0
Antenna nets                                           0                   0
Hold cells added        860            1,739                               3,575
Cells (no fill)         37,106                                             44,096
Cell area               771,398 um2                                        838,151 um2
Stage time              20 s           4 min 50 s (with detailed route)    9 min 32 s
======================  =============  ==============  ==================  ============

The macro clock lead after the tree's repair lies between 0.366 and 0.457 ns
at the slow corner for all 15 macros. The setup miss of the flow view at the
clock tree stage (-0.105 ns) is the recovery path from ``test_mode``, which
only the flow view times at the functional clock.

The 6,174 hold cells of the final layout end mostly on scan paths, as the
table below shows, and only 400 at the macro inputs.

==========================  ========
Last load of a hold chain   Cells
==========================  ========
scan input (SCD)            4,239
data input (D)              2,047
macro A_BM, A_DIN, A_ADDR   392
other gates                 456
==========================  ========

Three ECO rounds were needed, since each round's own new long nets show up
only on the next extraction:

::

    eco: before 1/0/116/2        (setup miss, hold miss, limit pins, slow clock drivers)
    eco: round_1 1/0/9/0
    eco: round_2 0/0/4/0
    eco: round_3 0/0/3/0

4. Sign-off timing
==================

::

    FAIL  electrical   11 of 19 items passed, 79 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst u_proj.u_top0.u_macro/A_DIN[28] 1.238 ns (at most 0.5952), _39439_/B1 2.809 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer24492/X 319.1 fF (at most 300)
    PASS  slack        39 of 39 items passed, 79 s
    PASS  clocks       16 of 16 items passed, 148 s
    figures: period_ns=8.333 setup_slack_ns=0.071235 hold_slack_ns=0.098186

The earlier sign-off runs of this netlist guided the last two changes, as
the table below shows.

========================  ===================  ===================  ===================
Figure                    One ECO round,       One ECO round,       Three rounds,
                          default rules        sign-off's rules     clock slew repair
========================  ===================  ===================  ===================
Setup slack (slow)        +0.020 ns            -0.331 ns            +0.071 ns
Hold slack                +0.058 ns            +0.116 ns            +0.098 ns
Clock pin slew, typical   243.6 ps (7 over)    240.9 ps (7 over)    within 150 ps
Slew pins over            26                   12                   5
Load pins over            18                   2                    1
========================  ===================  ===================  ===================

The clock pins over 150 ps sat on leaf nets with one register 220 um from the
rest. The ECO round now sizes up the driver of any register clock pin over
0.20 ns at the slow corner. The remaining slew misses are long nets that the
last round made and did not see again.

5. Checks seen to fail
======================

The GDS merge stops when a placed master has no layout. It was run once with
a kit folder whose 64x64 SRAM layout held only an unrelated cell:

::

    PDK_ROOT=build/backend/badkit GDS_DEF=build/flow/final.def GDS_OUT=build/backend/bad.gds $PYTHON_EXE flow/gds.py
    gds: no layout for 1 cells: RM_IHPSG13_1P_64x64_c2_bm_bist
    exit=1

The clock tree stage's lead report marks each macro outside 0.3 to 0.5 ns
as a miss, as it did for nine macros before the lead was set (run 9). The
ECO round counts its misses before and after each round, as listed above.

6. Not done
===========

The electrical group still fails on five slew pins and one load pin. The
global route does not reach zero overflow with any reserve that leaves the
channels room, and the detailed router clears it. DRC, LVS, antennas in the
GDS, the power groups and the other sign-off groups were not run here.
