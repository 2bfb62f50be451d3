.. ----------------------------------------------------------------------------
.. 24_release_1_1.rst : sign-off and release runs of release 1.1
.. ----------------------------------------------------------------------------

====================================================
Runs 90 to 92: sign-off and release of release 1.1
====================================================

1. Summary
==========

Run 89 (record 23) built the layout of release 1.1 from the scripts of commit
364a69e: the memory test RTL, the capture mode, the closed column gaps with the
lanes' anchors, and the spare cells. Run 90 is the whole sign-off of that
layout at eight threads with ``--record``, the power and drop runs of the
acquisition and memory test windows, and the project's own checks. It ended
``SIGNOFF OPEN``: 30 checks passed, and the mutant check is open on its
pending row (section 4). Run 91 is ``make release`` on the same layout, and
run 92 is ``make all`` and ``make release`` on a clean clone of commit 7aead26
with ``build/`` empty (section 5).

The figures of release 1.0 and release 1.1 are compared below.

===================================== ================== ==================
Figure                                Run 74 (1.0)       Run 90 (1.1)
===================================== ================== ==================
Setup slack, func, slow corner        +0.697 ns          +0.345 ns
Worst setup path                      slab read, lane 1  slab read, lane 3
Setup slack, shift and capture, slow  +22.32 ns (shift)  +20.04 ns
Hold slack, fast corner (all modes)   +0.122 ns          +0.116 ns
Placed cells (function)               36,721             41,823
Spare cells                           none               208 (3,135 um2)
Cell area (function, ECO stage)       771,427 um2        826,330 um2
Synthesized cells (sign-off)          27,188             28,325
Starting utilization                  52.1%              52.5% (spares in)
Hold cells                            1,127              1,498
Repair buffers                        8,669              11,915
Tie cells                             680                336
Global route overflow (first, final)  9, 60 edges        0, 0
Power, turnaround, typical            73.3 mW            74.3 mW
Power, acquisition, typical           46.2 mW            45.1 mW
Power, memory test, typical           none               143.8 mW
Drop at 1.25 x peak, typ / slow (own) 0.39% / 0.49%      0.58% / 0.72%
Worst current share (own)             0.108 mA/um of     0.133 mA/um of
                                      0.70 (Metal1)      0.70 (Metal1)
Macro lead, slow (own clock check)    0.336 to 0.470 ns  0.309 to 0.470 ns
Mutants, default draw                 27/30, 19/20       25/30, 18/20
Coverage, lines and branches          789/789, 382/382   956/958, 454/456
Verdict                               SIGNOFF PASS       SIGNOFF OPEN
===================================== ================== ==================

2. Timing
=========

Sign-off's worst setup path (func, slow corner) runs from lane 3's even slab
macro to its read register, ``A_DOUT[42]`` to ``read_data[42]``, at +0.345 ns.
The margin fell by 0.35 ns from release 1.0: the macro leads sit 0.03 ns lower
(0.309 ns at the least), and the routes between bands in the east column,
which now run through the spine, took 3,246 more repair buffers. Hold is
+0.116 ns at the fast corner, on a scan input in the engine's dump row.
Capture mode times like shift (+20.04 ns setup, +0.116 ns hold), since the
timer checks both inputs of every scan flop in either mode.

3. Power and grid
=================

The memory test's window (``memtest_from_ns`` to ``memtest_to_ns`` in the law
table run, 145.1 us) draws 143.8 mW at the typical corner, 116.6 mW of it in
the fifteen macros, against 74.3 mW in the turnaround and 45.1 mW in
acquisition. Sign-off's drop check passed in all three windows: 0.23% in the
turnaround (2.80 mV), 0.18% in acquisition and 0.27% (3.21 mV, VSS) in the
memory test. The own grid check took the memory test's power at 1.25 times
(179.8 mW, 149.8 mA a rail) and read the lines below.

::

    ok   drop typ VDD               6.04 mV (0.50 % of 1.20 V) at 205066 pins, limit 24.0 mV; 0.40 % at the measured peak
    ok   drop typ VSS               6.98 mV (0.58 % of 1.20 V) at 205051 pins, limit 24.0 mV; 0.47 % at the measured peak
    ok   drop slow VDD              6.71 mV (0.62 % of 1.08 V) at 205066 pins, limit 21.6 mV; 0.50 % at the measured peak
    ok   drop slow VSS              7.76 mV (0.72 % of 1.08 V) at 205051 pins, limit 21.6 mV; 0.57 % at the measured peak
    ok   em slow VDD Metal1         0.133 mA/um worst, limit 0.70, on a 0.44 um strap at (30.5 1436.4)-(80.5 1436.4); 0 pieces over

4. Function and mutants
=======================

The bench passed all twelve runs, the gate-level runs passed on both netlists
from three random starts and from all ones, and coverage reached 956 of 958
lines and 454 of 456 branches (the controller's state default is not
reached). The six planted memory faults each failed the law table run with a
message that names the macro.

The default mutant draw caught 25 of 30 over all modules, one under the bar
of 26, and 18 of 20 in control logic. Three survivors are in the memory test
and change nothing that good memories show: the odd mask class stuck at 1 (it
only rewrites ones in the last mask element), the base reset synchronizer's
first stage stuck at 1 (it releases the packer and the result one edge early,
while both are idle), and a stuck link in one compare's any-bit chain (on a
good memory the diagnostic bit fails that macro through its all-bit path in
the same reads, behind the same sticky flag). Survivors 21 and 28 are release
1.0's explained survivors. The bench names the reasons beside its tests. The
row stands in ``signoff/pending``:

::

    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

5. Release runs
===============

Run 92 cloned commit 7aead26 into a new folder with ``build/`` empty and ran
``make all THREADS=3`` (24 min 10 s), then ``make release CHECK_THREADS=6``
(57 min 53 s, views and sign-off with the release bars). The layout is run
89's: ``final.def`` has the same MD5 sum, 1e7f2171, at 3 threads as at 7. The
GDS differs only in its date fields (MD5 14334cff against aa5cbc1c), and the
rebuilt check found the committed views equal to the rebuilt ones (13 of 13).
The release bars allow nothing open, so the run ended as below.

::

    FAIL  mutants      1 of 2 items passed, 2933 s
    PASS  faults       6 of 6 items passed, 449 s
    FAIL  record       16 of 23 items passed, 0 s
            fail setup_slack_ns: 0.345, recorded as 0.697 (within 0.167)
    SIGNOFF FAIL vvp (not signed off): 29 passed; failed: mutants, record; not applicable: lock, frozen, levels

The record check failed because commit 7aead26 still held release 1.0's
``runs/signoff.csv``; run 90 wrote the new figures after that commit, and they
are the ones that run 92 measured (setup +0.345 ns, 28,325 synthesized cells,
829,466 um2). The lock check was not applicable in the clone's folder.

Run 91 is ``make release CHECK_THREADS=7`` on run 89's layout in ``build/``
(56 min 53 s). With the release bars the open mutant row fails, and every
other check passed, the record check with all 25 figures within 2% of run 90's:

::

    FAIL  mutants      1 of 2 items passed, 2498 s
    PASS  faults       6 of 6 items passed, 905 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL vvp (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

6. Own checks seen to fail
==========================

Three own checks gained bad inputs in ``tests/cases/`` with this release.
``macro_bist_clock_cut`` takes lane 0's even slab's ``A_BIST_CLK`` off its
leaf net in a copy of run 89's DEF, and the clock check failed on it with
``MISS bist clock u_lane0.u_slab0.u_macro A_BIST_CLK is not on the leaf net of
A_CLK``. Its first showing stopped the check before that line, because the
timer was asked for the arrival at a pin without a net, and the check was
mended so that it asks only on the leaf net. ``floorplan_spare_resized`` (a
spare flop of another size) fails the floorplan check, also in CI, and
``view_tool_named`` (a view naming a tool) fails ``make views-format``. The
other cases of ``make seen-to-fail`` were not run again on run 89's layout.

7. Not run or not checked
=========================

* The kit's density deck ran on run 89's GDS (global densities: Activ 31.0%,
  Metal1 27.3%, Metal2 18.9%, Metal3 22.8%, Metal4 22.3%, Metal5 20.2%, all
  under the kit's 35%; TopMetal1 45.4%, TopMetal2 50.3%). Its windows were not
  read, and the integration notes keep run 74's window table.
* Mutant draws with other seeds were not run on the memory test RTL.
* The timing models were checked at zero input slew and 20 fF only.
