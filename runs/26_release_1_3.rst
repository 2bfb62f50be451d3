.. ----------------------------------------------------------------------------
.. 26_release_1_3.rst : clear order, turnaround check, release 1.3
.. ----------------------------------------------------------------------------

=================================================
Release 1.3: clear order and the turnaround check
=================================================

1. Summary
==========

Release 1.2 lost a scan from the persistent views when a view clear was
pending as that scan's sweep became due, because the engine served the sweep
first and the clear after it (section 2). Its bench took the merge width from
the first turnaround that it measured, so a slow turnaround at 8 pixels a
cycle passed as one at 4 (section 3). The interface specification gained
the clear rules and lost four statements that the RTL contradicted. Run 106
is the layout of release 1.3, built with three flow changes that its trial
layouts called for (section 4), and run 108 its whole sign-off (section 5).

The figures of release 1.2 and release 1.3 are compared below.

===================================== ================== ==================
Figure                                Run 99 (1.2)       Run 108 (1.3)
===================================== ================== ==================
Verdict                               SIGNOFF PASS       SIGNOFF PASS
Setup slack, func, slow corner        +0.427 ns          +0.369 ns
Worst setup path                      law table entry    memory test's
                                                         invert to law
                                                         table fail bit
Setup slack, shift and capture, slow  +18.66 ns          +19.03 ns
Hold slack, fast corner (all modes)   +0.113 ns          +0.100 ns
Placed cells (function, ECO stage)    41,749             41,761
Repair buffers                        12,387             12,072
Hold cells                            1,662              2,041
Cell area (function, ECO stage)       829,244 um2        830,313 um2
Global route overflow (first, final)  0, 0               0, 0
Power, turnaround, typical            74.7 mW            74.8 mW
Power, acquisition, typical           46.2 mW            46.7 mW
Power, memory test, typical           145.3 mW           145.1 mW
Drop at 1.25 x peak, typ / slow (own) 0.54% / 0.67%      0.49% / 0.60%
Worst current share, Metal1 (own)     0.111 mA/um        0.144 mA/um
Macro lead, slow (own clock check)    0.330 to 0.469 ns  0.331 to 0.465 ns
Turnaround at width 4 (bench)         2,092 cycles       2,092 cycles
Mutants, default draw                 26/30, 18/20       26/30, 18/20
Coverage, lines / branches            958/960, 456/458   965/967, 460/462
Planted memory faults caught          10 of 10           10 of 10
===================================== ================== ==================

The current share is against the kit's 0.70 mA/um on a Metal1 rail at the
slow corner, 70% of the technology's limit.

2. Clear order
==============

A view clear and a sweep never overlap, since both write the end view. The
engine set its ``clear_pending`` flag for a request in every state but the
power-up clear, and in ``IDLE`` it served a pending scan before a pending
clear. Two cases followed from that. A clear requested while another ran
waited in the flag, and when the first clear ended with a scan pending, the
sweep ran first and the queued clear wiped that scan's merged pixels from the
end view and its top-view slot. The same happened with any clear that was
still pending when a later scan's sweep became due. The interface
specification (section 6.4) orders a clear requested before a scan ends ahead
of that scan's sweep.

The bench gained the case first, in ``test=dump``. A loud scan fills both
views, two view clears follow in consecutive ring frames (byte 10 of the
second 12 clk_ring cycles after the first), and a short scan's ``tlast`` is
accepted 45, 65 or 85 clk_ring cycles after the second clear, while the first
still runs. The end view and the slot must then hold the short scan alone. A
second case writes a clear inside a turnaround and ends an empty scan while
that clear runs. Run 107 is ``signoff run --only bench`` with the new bench,
first on a copy with release 1.2's engine (commit dac56a2, whose
``vvp_proj.sv`` equals release 1.2's):

::

    FAIL  bench        15 of 16 items passed, 284 s
            fail run/test=dump: BENCH FAIL, after: 476956.5 ns  ERROR  STATUS flags 101011
                 in the sweep after two merged view clears, expected 001000 under mask 101000

and further in the same log::

    515303.7 ns  ERROR  top row of scan 16 beat 1 is 0000000000000000, expected 0000f5d3e3ffeed8
    515703.8 ns  ERROR  end-view row 0 does not match the end view at scan count 16

The turnaround itself stayed inside its bound (2,328 cycles against 2,454),
so the slot, the dump and STATUS [37] caught the fault.

The engine now keeps a request made after the pending scan ended apart, in
``clear_deferred``, and makes it pending when the turnaround ends. In ``IDLE``
a pending clear goes ahead of a due sweep. A request that meets a running or
starting clear with no scan ended since is merged into it, since nothing else
writes the views before that clear ends, so a queued clear adds no time to a
turnaround (block specification, section 5.1). With that RTL the same bench
passed 16 of 16 (run 107), and the case's turnarounds were 2,328, 2,232 and
2,136 cycles against bounds of 2,454, 2,358 and 2,262, the deferred case 2,597
against 2,712.

3. Turnaround check
===================

``check_turnaround`` had set its limit from the first clean turnaround
(1,100 cycles below 1,536, 2,200 above), and the workload printed
``FIGURE merge_pixels`` from the same guess, so a block built at 8 with a
turnaround of 1,600 cycles passed and counted as 6,400 pixel-cycles against
the goal of 8,800. Next to a clear it allowed 2,800 cycles at either width.

The width now lives in the package ``vvp_config``, which the RTL and the
bench both read, so the bench prints the design's ``MERGE_PIXELS`` and takes
the bound of a clean turnaround from it. Next to clears the bound grows by
what section 4.3 of the interface specification allows, from each write's
byte 10 and each scan's ``tlast``: the latest end of a view clear that may run
ahead of the sweep, nothing for a merged clear, and what a window clear may
have left at the row update.

The bad input ``tests/cases/turnaround_long_at_8.sed`` builds a copy at
width 8 with 560 more sweep cycles. ``make seen-turnaround_long_at_8``
(run 107, with the bench built in Verilator, and again after the run moved to
the simulator's ``bench-copy`` target, in two seconds) gave:

::

    turnaround_long_at_8   fails     expected /ERROR +turnaround of [0-9]+ cycles, limit 1100/,
                                     seen exit 2, ERROR turnaround of 1619 cycles, limit 1100

The previous bench passed the same copy with ``FIGURE merge_pixels 4``. The
unpatched RTL built at 8 in a scratch copy passed 16 of 16 with a turnaround
of 1,060 cycles, 8,480 pixel-cycles.

4. Layout
=========

Run 102 ran release 1.2's scripts on the new RTL. Sign-off's timing passed
(+0.297 ns setup, +0.078 ns hold), but the project's clock check failed at
every corner and mode:

::

    MISS clk_core fanout    41564 tree nets, largest fanout 9 on clock_gates_0_net, limit 8; 1 nets over

The net fed eight clock gates from their branch buffer, and the route stage's
antenna repair had added a diode to it. Sign-off counts diodes as load and not
as fanout, and passed it. Three runs followed, each judged by sign-off's
timing and the clock check on its routed layout.

============================ ========== ======== ======== ====== ================
Run                          Setup,     Hold,    Repair   Hold   Clock check
                             sign-off   sign-off buffers  cells
============================ ========== ======== ======== ====== ================
102, release 1.2 scripts     +0.297 ns  +0.078   12,522   1,789  fanout 9 (diode)
103, gates 7 to a buffer     +0.541 ns  +0.077   13,919   3,763  not run
104, gates shared evenly     +0.233 ns  +0.079   14,379   1,949  pass
105, scan_en multicycle      +0.448 ns  +0.100   12,055   2,065  lane 2 leads
106, new balance cells       +0.369 ns  +0.100   12,072   2,041  pass
============================ ========== ======== ======== ====== ================

Seven gates to a buffer in name order (run 103) left the engine's merge gate
with the ring's status gate on a light second buffer. The packer's output
buffer, aimed 0.25 ns early at the slow corner, then fell behind the merge
branch at the fast corner, and the route stage added 2,207 hold chains into
the packer. Shared evenly over the fewest buffers of at most seven (five and
four, run 104), both gates hang from one buffer again and every branch net has
room for a diode.

Run 104 had 14,379 repair buffers, 3,709 of them on the ``scan_en`` tree. The
flow leaves ``scan_en`` free so that shift paths are timed, and so it also
timed ``scan_en`` into every scan flop and clock gate at 8.333 ns. Sign-off
holds ``scan_en`` constant in every mode, and the tester changes it only with
the clocks stopped. In the flow's view only, those paths now get six clk_core
periods, the 50 ns shift period (run 105: 12,055 repair buffers).

Run 105's lane 2 gate had no balance cell from the tree stage, and its branch
reached its registers 0.15 ns early once routed, which the ECO stage could not
mend by resizing. Lane 2's macro leads spanned 0.301 to 0.510 ns, and the
clock check failed on both macros. The ECO stage now adds up to three balance
cells in front of a gate that is still early. In run 106 lane 2's gate ends
0.016 ns from the band mean and the ECO stage ends with no miss.

Run 106's worst setup path is the memory test's diagnostic invert register
to the law table's fail bit (+0.369 ns), which spans the die. The function's
worst path, the DMA's ready into the dropped-rows counter, has +0.606 ns, and
the engine's four-way maximum +0.632 ns.

5. Sign-off
===========

Run 108 is the whole sign-off of run 106's layout with ``--record``
(``signoff run signoff/vvp.toml -j 8 -D flow_dir=build/flow --record``, about
an hour on eight threads), with the power and drop runs of the acquisition window and of the
memory test window (``-D window=acquire`` and ``-D window=memtest -D
power_run=test=law_valid``, ``--only power,ir``) and the project's own checks
on the same layout and activity. It ended ``SIGNOFF PASS vvp: 31 passed``,
with ``signoff/pending`` empty:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 119 s
    PASS  crossings    8 of 8 items passed, 156 s
    PASS  grid         7 of 7 items passed, 544 s
    PASS  equiv        6 of 6 items passed, 794 s
    PASS  placement    3 of 3 items passed, 795 s
    PASS  rtl          6 of 6 items passed, 796 s
    PASS  parasitics   3 of 3 items passed, 1068 s
    PASS  electrical   28 of 28 items passed, 1068 s
    PASS  slack        57 of 57 items passed, 1069 s
    PASS  corners      15 of 15 items passed, 1070 s
    PASS  bench        16 of 16 items passed, 1070 s
    PASS  exceptions   3 of 3 items passed, 1258 s
    PASS  clocks       24 of 24 items passed, 1259 s
    PASS  constrained  26 of 26 items passed, 1259 s
    PASS  sdc          30 of 30 items passed, 1259 s
    PASS  power        4 of 4 items passed, 1299 s
    PASS  lvs          11 of 11 items passed, 1327 s
    PASS  routing      6 of 6 items passed, 1402 s
    PASS  macros       11 of 11 items passed, 1520 s
    PASS  coverage     5 of 5 items passed, 1594 s
    PASS  ir           2 of 2 items passed, 1641 s
    PASS  gatesim      24 of 24 items passed, 1883 s
    PASS  mutants      2 of 2 items passed, 2198 s
    PASS  drc          3 of 3 items passed, 2745 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 823 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared

The bench printed a turnaround of 2,092 cycles at ``merge_pixels`` 4, and no
acquisition stall. Setup slack is +0.369 ns in the functional mode and
+19.03 ns in shift and capture at the slow corner, hold slack +0.100 ns at the
fast corner in every mode. Sign-off's drop was 0.25% (3.03 mV on VSS) in the
memory test window at 145.1 mW, 0.25% in the turnaround at 74.8 mW and 0.18%
in acquisition at 46.7 mW.

The default mutant draw caught 26 of 30 over all modules and 18 of 20 in
control logic. Survivors 15, 21, 25 and 28 are release 1.2's, with the reasons
given in record 25. The two control survivors are:

* 104, ``u_mbist.bist_hold`` cleared in ``RELEASE`` stuck at 0. The hold then
  falls one cycle early, in the cycle after the test's last operation, while
  the functional logic is still held idle by the test and its ending core
  reset follows. No macro enable rises in that cycle.
* 105, the end view's ``read_taken`` stuck at 1. Its read register then loads
  the macro's output in every cycle, but the macro changes its output only on
  a read, so the register holds the same word as with the enable.

Coverage reached 965 of 967 lines and 460 of 462 branches, the two points left
out in the memory test's decode as before. All ten planted memory faults
failed the law table run.

The project's own checks passed (``make own-checks`` with the three windows'
activity and sign-off's SPEF): the reset simulation on RTL, netlist and
stitched netlist, the scan shift through all 7,373 flops in 8 chains, the drop
at 1.25 times the memory test's 145.1 mW (0.49% typical, 0.60% slow, worst on
VDD), electromigration (worst share 0.144 mA/um on a VSS Metal1 rail at the
slow corner, against 0.70), TopMetal2 spacing (30 um at least), and the clock
check in all three modes at both corners, with the macro leads at 0.331 to
0.465 ns at the slow corner and at least 0.154 ns at the fast corner.
``make views LAYOUT_RUN=106`` passed its model check with arcs at most
10.1 ps from the netlist's.

Run 109 is ``make release`` on the same layout and views (commit 11b7cc0,
46 minutes on seven threads beside a CI rehearsal). It passed the release
bars:

::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vvp: 32 passed; not applicable: frozen, levels

CI rehearsals (``.ci/run`` on a clean clone, with an empty ``HOME``) passed on
commit 11b7cc0 in 25 minutes 26 seconds and on commit 1d7f3aa, after the bench
case moved to the simulator's target, in 24 minutes 28 seconds, each with the
equivalence check ``EQUIVALENT``.

The kit's density deck (``run_drc.py --density_only``, 22 minutes on one
thread) on run 106's GDS gave global densities of Activ 31.0%, Metal1 27.4%,
Metal2 18.6%, Metal3 22.8%, Metal4 22.4%, Metal5 20.4%, TopMetal1 45.8% and
TopMetal2 50.3%, and 68 markers of its 800 um window rules (AFil.g2 3, M1Fil.h
5, M2Fil.h 26, M3Fil.h 10, M4Fil.h 10, M5Fil.h 14). The GDS holds no fill.

6. Not checked and weaknesses
=============================

* The bench reads a second clear as merged only when it comes within 512
  cycles of the first with no scan end near either, and allows a full clear
  otherwise. The clear-order case runs at three ``tlast`` offsets and one
  clk_ring phase, and reads STATUS [37] twice.
* The interface specification gives no start bound for the window clear of
  the ORIGIN that the replay writes after a ring reset, and no timed
  turnaround in the bench falls near one.
* The window clear's allowance starts at the later of its write and the
  ``tlast``, since the bench cannot see the row update, so it is loose.
* At width 8 the window and slots tests move their late ORIGIN writes 1,024
  cycles sooner, from the sweep length of the block specification. The slots
  test checks where its moves land; the window test does not.
* ``make seen-to-fail`` stands outside CI. Run 110 ran it on run 106's layout
  and views, with the memory test window's activity and sign-off's SPEF, and
  all 12 cases failed with their expected line
  (``seen-to-fail: 12 of 12 cases failed as expected``).
* Mutant draws with other seeds were not run on the release 1.3 RTL.
* Runs 103 to 105 were judged by sign-off's slack, electrical and clock
  checks and the project's clock check only (run 103 without the latter).
