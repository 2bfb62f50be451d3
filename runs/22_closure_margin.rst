.. ----------------------------------------------------------------------------
.. 22_closure_margin.rst : law table read, macro lead, tie cells and sign-off
.. ----------------------------------------------------------------------------

==================================================
Runs 70 to 76: closure with margin on a new layout
==================================================

1. Summary
==========

A review of run 28's layout found three causes of lost margin or cells: the
law table's read registers stood far from the macro, the ECO stage set the
macro clock lead with a fitted constant, and every constant pin had a tie cell
of its own. Four trial layouts (runs 70 to 73, in a scratch folder at 4 and 6
threads; numbers 67 to 69 were not used) led to the scripts of commit 375fafe.
Run 74 built that layout with ``make all`` at 8 threads, cell for cell the
same as run 73, and ran the whole sign-off on it. The RTL did not change.

==================================== ================= =================
Figure                               Run 28 / 53       Run 74
==================================== ================= =================
Setup slack, func, slow corner       +0.236 ns         +0.697 ns
Worst setup path                     law table read    slab read (lane 1)
Law table read path                  +0.236 ns         +1.887 ns
Hold slack, worst corner             +0.094 ns         +0.122 ns
Placed cells (no fill, decap)        38,387            36,721
Cell area                            783,835 um2       771,427 um2
Tie cells                            2,463             680
Hold cells                           940               1,127
Macro lead, slow, own clock check    0.330 to 0.483 ns 0.336 to 0.470 ns
Power, turnaround, typical           73.2 mW           73.3 mW
Verdict                              SIGNOFF PASS      SIGNOFF PASS
==================================== ================= =================

2. Law table read
=================

Sign-off's worst setup path of run 53 ran from the law table to its read
register, although the 64x64 macro gives its data about a nanosecond before
the slab macros. The excerpt below is from that run (func, slow corner); the
capture clock is on band 2's branch, far from the macro.

::

    Fanout  Cap     Slew    Delay   Time   Description
                                    1.4227 ^ u_seq.u_law.u_macro/A_CLK
         1  27.690  0.0962  5.5012  6.9239 ^ u_seq.u_law.u_macro/A_DOUT[11]
         1 159.900  1.0104  0.8027  7.7266 ^ max_cap14712/X (sg13g2_buf_1)
         1 143.190  0.9065  1.0299  8.7565 ^ rebuffer4367/X (sg13g2_buf_1)
         1   3.341  0.2095  0.3542  9.1107 v _40084_/Y (sg13g2_a22oi_1)
         1   3.171  0.0682  0.0964  9.2071 ^ _40085_/Y (sg13g2_inv_1)
                    0.0682  0.0001  9.2072 ^ u_seq.u_law.read_data[11]$_DFFE_PP_/D
                                    9.4429   data required time
                                    0.2356   slack (MET)

The 64 read registers stood 700 to 1,500 um north of the macro's pins (mean
at y = 1,259 um, pins at y = 204 um), on the way to their only loads, the
sequencer's four staging registers in the spine. Two buf_1 cells drove 143 and
160 fF of wire at about 1 ns of slew and took 1.8 ns of the period. Timing-driven
placement had pulled the registers toward their loads, since nothing held them
at the macro.

The place stage now holds the registers that each macro's data outputs reach
in an inclusive region six rows deep in front of its pins, as wide as the
macro (960 registers in 15 regions). The law table stays in band 4 (Block
specification, section 7.2). At placement its read registers stand at
y = 212 to 227 um. On the layout of run 74 with sign-off's parasitics
the path reads as below, and the next stage, from the read register to the
staging registers across the block, keeps 5.188 ns.

::

    Fanout  Cap     Slew    Delay   Time   Description
                                    1.740  ^ u_seq.u_law.u_macro/A_CLK
         1  0.029   0.133   5.508   7.248  ^ u_seq.u_law.u_macro/A_DOUT[63]
         1  0.021   0.146   0.221   7.469  ^ rebuffer4195/X (sg13g2_buf_1)
         1  0.014   0.169   0.202   7.670  v _40196_/Y (sg13g2_nand2_1)
         1  0.008   0.183   0.141   7.811  ^ _40197_/Y (sg13g2_o21ai_1)
                    0.183   0.001   7.812  ^ u_seq.u_law.read_data[63]$_DFFE_PP_/D
                                    9.699    data required time
                                    1.887    slack (MET)

The 20 worst functional endpoints of each path group at the slow corner were
then read on the same layout. In clk_core, 17 are read registers of slab and
top-view macros, whose 6.77 ns access time binds by design (+0.697 to
+0.712 ns). One is lane 1's 24-bit index position, a chain of 36 gates whose
cells and loads stand together (+0.696 ns). Two are merge-engine input
registers behind the half-word select, whose buffer tree drives up to 194 fF
from a buf_1 (+0.706 ns). None has its cause in placement. The asynchronous
group (+1.923 ns, the core reset synchronizer), the constrained delay group
(+2.493 ns) and clk_ring (+7.064 ns) keep more than a nanosecond.

3. Macro clock lead
===================

The ECO stage of run 28 set each macro's lead on its own extraction less
0.025 ns, the mean of the difference that runs 23 and 27 had shown against
the clock check on sign-off's parasitics. On run 28's layout the three causes
were measured apart, each with the other two held, for the first and the last
register of all 15 macros:

========================================================= ===================
Cause                                                     Lead read longer by
========================================================= ===================
The router's extraction against OpenROAD's, same DEF      +0.003 to +0.030 ns
and rules (580.3 against 565.6 pF; clock nets 29.1
against 27.1 pF)
No corner scale against sign-off's 1.12 at the slow       -0.016 to +0.004 ns
corner
Late arrival without derates against the check's          +0.010 to +0.029 ns
midway between early and late arrival with 5% OCV
All three, the ECO stage of run 28 before its offset      +0.016 to +0.046 ns
========================================================= ===================

OpenROAD's extraction of the DEF with the same rules and cut resistances gave
sign-off's SPEF exactly (565.58 pF). The registers counted were the same in
both (the fan-in registers of the macro's inputs and the capture registers of
its outputs, 109 for a slab macro). The ECO stage now writes the DEF, extracts
it with OpenROAD's extractor one file a corner with sign-off's scale
(``flow/extract.tcl``), and reads the slow corner's early and late arrival of
each clock pin. On run 28's layout its leads equal the clock check's to the
picosecond for all 15 macros, and no offset remains. It keeps each macro 0.03
ns inside the band. In run 72 the spread of lane 1's registers was 0.151
ns, wider than the 0.14 ns that leaves, because the tree stage aimed the lead
at 0.42 ns on its estimate and the ECO stage had to move 12 macros. With a
target of 0.38 ns (run 73) it moved 6, and all 15 ended inside.

4. Tie cells
============

Synthesis gives ten tie cells, and the place stage's repair split them into
one for each constant pin, 2,463 in run 28, most on the SRAMs' BIST pins.
After that repair the place stage now joins up to eight BIST data, mask and
address pins of one macro within 45 um onto one tie cell and holds the shared
nets, so that later repairs keep them (Block specification, section 7.2). In
run 70 the nets were not held, and the clock tree stage split them again.
The BIST enables and clock, ``A_DLY`` and the law table's write mask keep their
own tie cell. 1,783 tie cells go, and 680 remain.

5. Trial layouts
================

The trial layouts were built from synthesis to GDS in a scratch folder, each
with the scripts of the step named. Figures are the ECO stage's, on
sign-off-style parasitics from the OpenROAD extraction.

====== ==================================== ======== ======== ======= ======= ======== ===========
Run    Change                               Setup    Cells    Tie     Hold    Route    Leads off
                                            (ns)                      cells   hold     the aim
                                                                              cells
====== ==================================== ======== ======== ======= ======= ======== ===========
70     read-register regions, ECO           +0.493   40,806   2,463   3,144   984      3
       extraction, packer branch 0.05 ns
71     packer branch 0.15 ns early, leaf    +0.398   38,510   2,463   1,605   347      2
       buffer up to buf_16
72     shared tie nets held                 +0.649   37,305   680     2,014   445      2
73     lead target 0.38 ns, packer          +0.660   36,721   680     1,127   423      0
       branch 0.25 ns early
====== ==================================== ======== ======== ======= ======= ======== ===========

In run 70 the packer's output buffer took 1,321 hold cells. Measured on the
clock tree database with a global route, its registers were clocked 19 ps
before the merge engine's side registers at the slow corner (mean arrivals).
In the hold report at the fast corner the capture clock at the packer came
0.15 ns after the launch clock at the merge engine, derates included, where
the packer's long leaf wires shrink less than the merge branch's buffers.
Aiming that branch earlier at the slow corner (runs 71 and 73) cut
those hold cells; its own paths to the output registers keep 3.245 ns.

The route stage of run 73 ends its global route with 60 gcell edges over
the adjusted capacity (4 in run 72), and detailed routing ends with no
violation.

6. Sign-off of run 74
=====================

Run 74 built the layout with ``make all`` at commit 375fafe on 8 threads and
ran the whole sign-off on it:

::

    taskset -c 7-14 signoff run signoff/vvp.toml -j 8 -D flow_dir=build/flow --record --out build/signoff/vvp
    SIGNOFF PASS vvp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=73.281 period_ns=8.333 setup_slack_ns=0.697 hold_slack_ns=0.12209 ...

It took 47 minutes. The acquisition window gave 46.2 mW (``--only power -D
window=acquire``), so the turnaround stays the peak at 73.3 mW. The project's
own checks passed on the layout with sign-off's parasitics and the heavier
window: drop 0.39% (typical) and 0.49% (slow) at 1.25 times peak, the worst
current share 0.108 mA/um on a Metal1 rail (VSS) against 0.70, TopMetal2 spacing,
the clock lead of all 15 macros between 0.336 and 0.470 ns at the slow corner
and at least 0.128 ns at the fast corner, scan shift and the reset
simulations.

The worst path of each kind, as sign-off reported it, follows. Functional
setup, slow corner, a slab read register:

::

    Fanout  Cap      Slew    Delay   Time
                     0.0392  0.0002   1.7039 ^ u_lane1.u_slab0.u_macro/A_CLK
         1   7.3977  0.0734  6.7685   8.4724 ^ u_lane1.u_slab0.u_macro/A_DOUT[56]
         1  40.3726  0.2625  0.2812   8.7536 ^ rebuffer4090/X (sg13g2_buf_1)
         1   4.2813  0.1330  0.1995   8.9531 v _35282_/Y (sg13g2_a22oi_1)
         1   5.4647  0.0651  0.0935   9.0466 ^ _35283_/Y (sg13g2_inv_1)
                     0.0651  0.0003   9.0469 ^ u_lane1.u_slab0.read_data[56]$_DFFE_PP_/D
                             -0.2500  10.0224   clock uncertainty
                              0.0520  10.0744   clock reconvergence pessimism
                             -0.3305   9.7439   library setup time
                                       0.6970   slack (MET)

Shift-mode setup, slow corner (50 ns period), the ring input into the ring
node, first and last stages:

::

         1    4.3147  0.0347  0.0060  21.1877 ^ ring_in_valid (in)
         1   92.4130  0.1686  0.2318  21.4195 ^ input14910/X (sg13g2_buf_4)
         1  108.0123  0.5542  0.5605  21.9799 v rebuffer10891/Y (sg13g2_inv_1)
         ...  (18 stages)
         1    6.2206  0.1609  0.2182  28.1361 ^ _23251_/Y (sg13g2_o21ai_1)
                      0.1609  0.0005  28.1366 ^ u_ring.u_node.frame_data[2]$_DFFE_PP_/D
                             -0.3647  50.4520   library setup time
                                      22.3154   slack (MET)

Hold, fast corner, a scan link between two window registers:

::

                     0.0320  0.0017   0.7864 ^ u_proj.u_window.slot_valid_bits[66]$_DFFE_PP0P_/CLK
         2  10.4798  0.0285  0.1312   0.9176 v u_proj.u_window.slot_valid_bits[66]$_DFFE_PP0P_/Q
                     0.0285  0.0006   0.9183 v u_proj.u_window.slot_valid_bits[68]$_DFFE_PP0P_/SCD
                              0.0500   0.9383   clock uncertainty
                             -0.0573   0.8810   clock reconvergence pessimism
                             -0.0848   0.7962   library hold time
                                       0.1221   slack (MET)

``make views LAYOUT_RUN=74`` (3 min 8 s on 6 threads) extracted the layout
with OpenROAD: its SPEF files carry the same wire capacitance as sign-off's
(580.66 pF at the slow corner, 456.23 pF at the fast one), and all six timing
models matched the netlist's timing within 8.6 ps against the 20 ps
tolerance.

The kit's density deck on run 74's GDS (``run_drc.py --density_only``, 16
minutes on five threads) gives global densities within 0.3 points of run 30's
on run 28's GDS: Activ 30.85%, Metal1 26.65%, Metal2 18.00%, Metal5 17.86%
against the kit's 35%, with the lowest 800 um window at the south-east corner
(Metal5 8.4%). The block is still handed off without fill.

The project's seen-to-fail target on run 74's layout showed each own check
fail on its bad input. The TopMetal2 spacing case had matched no strap since
the core moved one row inside the outline (run 27), and the target reported
it as not shown; its strap is now taken at y = 2,718.78 um, and the check
prints ``MISS VDD ... and VSS ...: 3.00 um apart``.

7. Run 75: release on a clean clone
===================================

Run 75 is ``make release`` on a clean clone of commit 74f6f42 (the scripts of
375fafe, the testbench of 6ca7e31) with ``build/`` empty, as the release note
gives it:

::

    make release CHECK_THREADS=8 FIRST_CPU=7 THREADS=8
    SIGNOFF PASS vvp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       23 of 23 items passed, 0 s

It took 32 min 25 s on eight threads, synthesis to GDS included, and built
run 74's layout again (``final.def`` md5 2845be645e992030e7ad258e4a3a27db in
both). The lock check had nothing to compare in the clone, whose parent folder
holds no lock. Every recorded figure is within 2% of runs/signoff.csv, and
equal to run 74's. The default mutant draw with the testbench of 6ca7e31 gave
27 of 30 and 18 of 20. Mutant 93 (the law table's read strobe held high), which
``test=window`` had caught in run 74, survived it.

The mutant only delays a law write. With the fetch read held high the fetch
count wraps every eight cycles, and a write is taken only in the cycle in
which the count passes 4, so a law start that follows the write closely runs
on the old entry. The earlier kill came from the table load before the first
``clear_at_scan_end`` scan and depended on the phase between the ring and core
clocks, which the window check of commit 4c8b308 shifted. ``test=window`` now
races eight new entries against the law start that takes them, with the
preceding law start moved across 0 to 7 core cycles (commit 94751fc). The
mutant's netlist fails in 5 or 6 of the 8 probes at each of 11 ring phases
tried, the RTL passes all twelve runs, and the test gains 29.8 us of simulated
time. Run 76 repeated the sign-off's bench, gate-level, mutant and coverage
checks with this bench on run 74's layout, all passed:

::

    signoff run signoff/vvp.toml -j 8 -D flow_dir=build/flow --only bench,gatesim,mutants,coverage --out build/signoff/vvp-bench76
    PASS  mutants      2 of 2 items passed, 1161 s
    SIGNOFF PARTIAL vvp (not signed off): 4 passed

The default draw gave 27 of 30 and 19 of 20 with mutant 93 caught (survivors
19, 24, 30 and 99, explained as before), coverage 789 of 789 lines and 382 of
382 branches, and the bench figures of run 74.

``.ci/run`` on a clean clone with an empty HOME passed in 19 min 42 s on
commit 74f6f42, and in 22 min 25 s on commit 94751fc, the last change to code
or testbench, while run 76 shared the machine.

8. What was not run or stays open
=================================

* The trial runs 70 to 73 were judged on the ECO stage's figures; only
  run 74 went through sign-off.
* The route stage's global route of run 74 leaves 60 gcell edges over the
  adjusted capacity; detailed routing ends without violation.
* 1,127 hold cells remain, against 940 in run 28. Of them 684 were at the
  packer's output buffer in run 72; the count per endpoint was not taken
  again for run 74.
* Lane 1's index position (a 24-bit sum, +0.696 ns) and the merge engine's
  half-word select (+0.706 ns) stand within 10 ps of the worst path. Both are
  logic and buffering, not placement, and the RTL stays frozen.
