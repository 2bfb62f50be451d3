.. ----------------------------------------------------------------------------
.. 15_eco_lead_outline.rst : ECO reroute, clock lead, peak and outline
.. ----------------------------------------------------------------------------

====================================================
Runs 23 to 28: ECO reroute, lead, peak and outline
====================================================

1. Summary
==========

Six runs followed run 20. Each started from a finding on the signed-off
layout, and the last, run 28, is the layout that ``make all`` builds from the
committed scripts. The runs are listed below.

===== ========= ============================================================ ===========================
Run   Commit    Change                                                       Result
===== ========= ============================================================ ===========================
23    388e3b9   the ECO round keeps the macros' nets                         SIGNOFF PASS
24    715bd4d   power in the acquisition window, on run 23's layout          45.7 mW against 72.5 mW
25    none      core one row and one site inside the outline, alone          not adopted
26    fd37eac   the ECO stage sets the macro clock lead on extracted wires   SIGNOFF PASS
27    b4b277b   run 25's core with the tree balanced on a global route       SIGNOFF PASS; 4 lead misses
28    a194311   the ECO stage sets the lead as sign-off reads it             SIGNOFF PASS; own checks pass
===== ========= ============================================================ ===========================

2. Run 23: ECO reroute
======================

The ECO round locks every cell that stands and reroutes the nets of new,
resized and moved cells. It took every instance that was not ``PLACED`` as
new, so the 15 fixed macros lost the wires of all their nets in every round:

::

    eco: round_1_rerouted_nets 4690
    [INFO GRT-0752] Incremental routing of 4238 nets left an overflow of 909.

Fixed instances now stand, and 452 nets are rerouted for the 248 new cells.
The ECO stage also calls the route stage's routing layers and adjustments,
which it had taken from the database. The whole sign-off passed (29 checks),
with setup slack +0.744 ns, hold +0.106 ns and 72.5 mW.

The incremental global route now reports 14 gcell edges over the adjusted
capacity, against 2 before, all with free tracks. It counts the wires that
detailed routing has already laid against the router's reduced capacity
(908 tracks over at the start), and with the macros' nets held it has fewer
nets to move. Detailed routing ended with no violation in both cases. A
higher limit on the congestion passes (150) and the full capacity on Metal2
and Metal3 left 14 and 26 edges, and were not kept.

3. Run 24: acquisition window
=============================

The whole sign-off measures power in the turnaround window, which had been
taken as the peak because it makes ten macro accesses in each pair of cycles
against eight in acquisition. The window is now a variable of the sign-off
configuration, and a power run measured acquisition on run 23's layout:

::

    signoff run signoff/vvp.toml --only power -D window=acquire -D flow_dir=build/flow -j 8 --out build/signoff/vvp-acquire

The table below gives both windows at the typical corner.

=========================== ================ ================
Figure                      Turnaround       Acquisition
=========================== ================ ================
Window                      17,435 ns        34,969 ns
Total power                 72.5 mW          45.7 mW
Macros                      27.9 mW          15.0 mW
Clock                       10.0 mW          9.2 mW
Sequential                  30.6 mW          18.9 mW
=========================== ================ ================

The turnaround is the peak by measurement. ``make signoff`` now runs both, and
the grid check takes the heavier table.

4. Clock lead on extracted wires
================================

The own clock check had measured the macro clock lead on parasitics estimated
from the placement, because ``make signoff`` gave it none. Given sign-off's
extracted parasitics, it failed on run 23's layout at the slow corner:

::

    MISS lead u_lane0.u_slab1.u_macro   min 0.423, max 0.566, mean 0.445 ns, target 0.3 to 0.5
         (registers: read 64, 0.423 to 0.436; write and address 45, 0.431 to 0.566)
    clock_tree: slow func: 6 MISSES

The late registers were the lanes' ``fold_row`` and ``fold_column`` flops,
which drive the slab macro addresses. The routed clock wires reach them up to
0.13 ns later than the tree stage estimated. In run 26 the ECO stage measures
the lead of every macro on its own extraction, which read the same misses
(0.585 ns at most), and sets a macro that leaves the band by the size of its
leaf clock buffer, or one delay cell in front of it. Eight macros were set,
and all 15 then lay between 0.31 and 0.49 ns. ``make signoff`` now gives the
clock check the sign-off's parasitics. Run 26 passed the whole sign-off with
setup slack +0.655 ns and hold +0.106 ns.

Run 26's own checks were not run. ``make own-checks`` rebuilt the layout under
them from the scripts of run 27, which were then in the work tree, because
check-tm2 named the flow's final DEF as a prerequisite, and that DEF has a
rule in the flow. Only a DEF that the checks write is a prerequisite now.

5. Core inside the outline
==========================

The GDS of run 20 reached past the outline on 17 layers, by up to 0.63 um on
TopMetal1, since die and core coincided: the cells of the outer rows, the
Metal1 rails centred on the north and south edges, and the via stacks on those
rails. The abstract gives the chip the outline only.

In run 25 the core was set one site inside the east and west edges and one row
inside the north and south edges, with the outline unchanged. The GDS then
ended on the outline, but the layout got worse, as below.

=================================== =============== =============== ===============
Figure                              Run 23          Run 25          Run 27
=================================== =============== =============== ===============
Hold cells, route stage             305             1,447           288
Global route overflow, route stage  0               18              0
Placed cells after ECO              37,652          40,046          38,343
Utilization of the core             51.9%           52.1%           52.1%
GDS past the outline                0.63 um         none            none
=================================== =============== =============== ===============

Of run 25's hold cells 1,476 drove D pins of the packer. A measurement on the
clock tree database with a global route showed why. The tree had balanced the
packer's buffer branch and the merge engine's gated branch within 14 ps on
wires estimated from the placement, but on the global routes the packer's
registers were clocked 56 ps after the merge registers, which load the
packer's buffer directly. In run 23 the same routes had put the packer 107 ps
early, so those paths had hold to spare by chance. The hold slack of the
packer's D pins on the routes, before repair, is given below.

============================= ================== ==================
Hold slack, packer D pins     Run 23             Run 25
============================= ================== ==================
below 0.08 ns                 0 of 1,663         575 of 1,663
0.08 to 0.12 ns               0                  771
0.12 ns and above             1,663              317
============================= ================== ==================

A hold margin of 0.03 ns in place of 0.05 at the route stage still left 1,001
hold cells and 9 overflowing edges, and was not kept. In run 27 the tree stage
measures the branch balance and the macro lead on a global route of the whole
block, so the balance holds for the wires that the router then lays. With the
inset core, the route stage ended with no overflow and 288 hold cells.

6. Bench from random starts
===========================

From run 27 on the bench judges the power-on reset from the second clk_core edge.
From random register values a reset synchronizer can start low, so the
simulator sees no falling edge behind it and the core flops clear only at the
first edge; 20 of 30 random starts had failed every run there. The power-on
reset is now held for the minimum 160 ns, and ``test=ring_reset`` applies both
resets at that length after random traffic, six times. All twelve runs pass in
the simulator from zero, from all ones and from 30 random starts, and the
monitor still fails on an RTL copy whose ``m_axis_tvalid`` is not reset.

7. Run 27
=========

Run 27 is run 25's core with the tree balanced on a global route, at commit
b4b277b. Its first whole sign-off failed DRC and LVS, which found 723,780
shapes and 408,147 cells of the database missing from the GDS: the GDS had
been written again from the new DEF by ``make picture`` while the sign-off
was reading it. The sign-off was run again on the finished GDS and passed,
29 checks, with setup slack +0.260 ns, hold +0.095 ns and 73.2 mW. The worst
setup path runs from ``u_proj.beat_index[22]`` to the merge engine's lane
input register.

The project's own clock check, now given sign-off's parasitics, found four
macros just under the band at the slow corner:

::

    MISS lead u_lane1.u_slab0.u_macro   min 0.291, max 0.418, mean 0.328 ns, target 0.3 to 0.5
    MISS lead u_lane1.u_slab1.u_macro   min 0.299, max 0.427, mean 0.337 ns, target 0.3 to 0.5
    MISS lead u_lane3.u_slab1.u_macro   min 0.299, max 0.403, mean 0.326 ns, target 0.3 to 0.5
    MISS lead u_proj.u_end1.u_macro     min 0.293, max 0.392, mean 0.346 ns, target 0.3 to 0.5

The ECO stage had read these 0.02 to 0.03 ns longer on its own extraction and
left them in the band. Over the 15 macros of run 27 the ECO stage read every
lead 0.015 to 0.045 ns longer than the check did with sign-off's parasitics,
and in run 23 the same held at the top of the band (0.585 against 0.566 ns).
The other own checks passed: drop 5.44 mV (0.50%, slow, VDD) at 1.25 times
73.2 mW, TopMetal2 spacing, scan shift and the reset simulations.

8. Run 28
=========

Run 28 is run 27 with the ECO stage's lead setting of commit a194311. The ECO
stage took every lead less 0.025 ns, the mean by which its extraction had read
the leads longer than sign-off's, and set each macro that came within 0.01 ns
of either end of the band. A macro that is late can now also be made earlier,
by another master for a lead cell already in front of its leaf. Nine macros
were set in the first round, one in the second and two in the third. The
flow to GDS took about five minutes on 8 threads, and then:

::

    signoff run signoff/vvp.toml -j 11 -D flow_dir=build/flow --record --out build/signoff/vvp
    signoff run signoff/vvp.toml -j 4 -D flow_dir=build/flow -D window=acquire --only power --out build/signoff/vvp-acquire
    make own-checks POWER_ACTIVITY="<both instance tables>" CLOCK_SPEF_slow=<sign-off slow SPEF> CLOCK_SPEF_fast=<sign-off fast SPEF>

The whole sign-off took 33 minutes on 11 threads and ended ``SIGNOFF PASS
vvp: 29 passed``, with frozen, rebuilt, levels, faults and record not
applicable. Every own check passed, the clock check on sign-off's parasitics:
all 15 macros lead their registers by 0.330 to 0.483 ns at the slow corner.
The main figures are listed below against runs 20 and 23.

=====================================  ===================  ===================  ===================
Figure                                 Run 20               Run 23               Run 28
=====================================  ===================  ===================  ===================
Setup slack, func, slow                +0.742 ns            +0.744 ns            +0.236 ns
Setup slack, shift, slow               +21.81 ns            not read             +20.27 ns
Hold slack, all corners and modes      +0.105 ns            +0.106 ns            +0.094 ns
Macro clock lead, slow (own)           placement estimate   0.36 to 0.57 ns      0.330 to 0.483 ns
clk_core skew at registers (own)       0.084 ns             not read             0.236 ns
Power, turnaround, typical             72.5 mW              72.5 mW              73.2 mW
Power, acquisition, typical            not run              45.7 mW              46.3 mW
Drop (sign-off, typical)               0.25% (3.00 mV)      not read             0.23% (2.73 mV)
Drop at 1.25 x peak, slow (own)        5.58 mV (0.52%)      5.58 mV              5.44 mV (0.50%)
Worst Metal1 rail at 1.25 x (own)      0.120 mA/um          0.120 mA/um          0.102 mA/um
Global route overflow, route stage     0                    0                    0
Placed cells                           37,652               37,652               38,387
Hold cells                             811                  811                  940
Cell area, no fill                     780,016 um2          780,016 um2          783,835 um2
Wire length                            3.53 m               3.53 m               3.63 m
GDS past the outline                   0.63 um              0.63 um              none
DRC, router violations, LVS            0, 0, pass           0, 0, pass           0, 0, pass
=====================================  ===================  ===================  ===================

The worst setup path of run 28 is the law table's read, from
``u_seq.u_law.u_macro/A_DOUT[11]`` to its read register. Setup slack fell by
0.5 ns from run 23. With the tree balanced on global routes the clk_core
registers spread over 0.236 ns at the slow corner, against 0.084 ns in run 20,
and the spread is no limit of the specification; the sign-off's port skew
stayed at 0.104 ns against 0.5 ns. The worst hold path is a top-view macro's
read enable at the fast corner.

The ECO stage's incremental global route left 214 gcell edges over the
router's reduced capacity in its first round, one in its second and none in
its third, all with free tracks, and detailed routing ended each round with
no violation. In the first round it starts from 2,415 tracks over capacity,
since it counts the wires already laid.

The CI run (``.ci/run``, with an empty HOME) passed on a clean clone of
commit 9624df2 in 10 minutes 25 seconds, and ``make gds`` in that clone then
wrote a final DEF identical to run 28's (the same MD5 sum).

Not checked: metal density (the sign-off's DRC did not check it, and the GDS
holds no fill), and DRC and LVS inside the SRAMs, which are black boxes.
