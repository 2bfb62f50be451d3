.. ----------------------------------------------------------------------------
.. 17_mutant_draws_4_7.rst : mutant draws with seeds 4 to 9 and sign-off
.. ----------------------------------------------------------------------------

=======================================================
Runs 31 to 38: mutant draws, seeds 4 to 9, and sign-off
=======================================================

1. Setup
========

Four more draws were run on the frozen RTL to find what the bench misses,
each as below with N from 4 to 7, at commit 4e61541:

::

    signoff run signoff/vvp.toml --only mutants --seed N -j 4 --out build/so-mutN

The draw with seed 5 missed its bar over all modules. Every survivor of the
four draws was then either caught by a new check in the bench or explained
beside the nearest test. The RTL did not change. All draws, the default and
seeds 2 and 3 among them, were run again with the changed bench, and run 35
is the whole sign-off with it.

2. Results
==========

The table gives the mutants caught over all modules (bar 26 of 30) and in
control logic (bar 14 of 20), before and after the bench changes.

======== ========== ================== ================== ===================
Draw     Run        Before             After              Survivors after
======== ========== ================== ================== ===================
default  (each run) 27 of 30, 18 of 20 27 of 30, 18 of 20 19, 24, 30, 93, 99
seed 2   21         26 of 30, 20 of 20 26 of 30, 20 of 20 11, 14, 17, 26
seed 3   22         29 of 30, 18 of 20 29 of 30, 19 of 20 8, 91
seed 4   31         28 of 30, 17 of 20 30 of 30, 19 of 20 108
seed 5   32         25 of 30, 20 of 20 27 of 30, 20 of 20 12, 18, 23
seed 6   33         27 of 30, 18 of 20 29 of 30, 19 of 20 7, 107
seed 7   34         26 of 30, 20 of 20 28 of 30, 20 of 20 2, 25
======== ========== ================== ================== ===================

Seed 5 failed before the changes:

::

    FAIL  mutants      1 of 2 items passed, 293 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

3. Bench changes
================

Each new check was seen to fail on its mutant, by the bench built against
that draw's mutated netlist with the one mutant selected. The checks and the
first failing line of each are listed below.

========== ============ =============================================================
Mutant     Run          Check and failing line
========== ============ =============================================================
seed 4/12  core_reset   both resets with ``test_mode`` high, which bypasses the
                        synchronizers: ``s_axis_tready high in core reset``
seed 4/15  dump         a dump row read while the DMA stalls a side packet waits
                        through the next scan's turnaround and must keep its scan
                        count: ``end-view row 0 does not match the end view at
                        scan count 9``
seed 4/90  dma          ``m_axis_tvalid`` must rise with rows due while
                        ``m_axis_tready`` is low (AXI4-Stream):
                        ``m_axis_tvalid waits for m_axis_tready with rows due``
seed 4/103 window       view clears landing at 22 offsets, one clk_core cycle
                        apart, around a scan's last beat; either order passes, a
                        lost clear fails: ``top row of scan 118 beat 1 is
                        00000000c9000000, expected 0000000051000000``
seed 5/2   slots        a third window move and a descending scan of every slot:
                        ``top row of scan 837 beat 5 is 0000560000000000``
seed 5/30  window       STATUS while a clear waits behind a sweep: ``STATUS flags
                        001011 with a view clear behind a sweep, expected 101000``
seed 6/22  slots        a dump after 1,024 scans, with bit 10 of the count set:
                        ``end-view row 0 does not match the end view at scan
                        count 0``
seed 6/25  registers    a write image inside a 26-byte frame is data only:
                        ``ring byte 23 passed as 01, expected 00``
seed 6/104 dma          34 empty scans behind a stalled DMA take the dropped-rows
                        count past bit 5: ``dropped-rows count 8 after 33 scans
                        behind a stalled DMA, expected 40``
seed 7/7   slots        STATUS read at scan count 768: ``STATUS 0000000302000000,
                        expected 0000000303000000``
seed 7/17  registers    read frames addressed to other nodes: ``ring byte 2
                        passed as c9, expected db``
seed 7/27  core_reset   a core reset whose last ring frame was a law write must
                        replay WALL and ORIGIN: ``side column header
                        0000000000010384, expected 0000000100010384``
========== ============ =============================================================

The new dump check also catches seed 3's mutant 94, a dump scan count that
loads in every state. Record 14 gave it as unobservable, because it assumed
that a row is never read before a turnaround and sent after it. A row read
while the DMA holds a side packet does wait through the next turnaround.

The specification gained two sentences (Interface specification, section
6.4): a clear whose frame passes within three clk_ring cycles of the
acceptance of a scan's last beat may run before or after that scan's sweep,
and a clear that waits for a sweep already counts as running in STATUS.
``test=core_reset`` now drives ``test_mode`` high, so the coverage exclusion
of the reset synchronizers' bypass was removed.

4. Survivors
============

Each remaining new survivor changes no output at the specified clocks. The
reasons stand in the bench and are summarized below.

======== ====== ==============================================================
Draw     Number Reason no test can show it
======== ====== ==============================================================
seed 4   108    The core's capture registers loading in every cycle but the
                accept hold the same fields, which are stable from the
                request on and change only after the handshake is idle.
seed 5   12     A synchronizer bypassed in functional mode releases the reset
                two clk_core edges early, but every output holds its reset
                value through the 512-cycle clear.
seed 5   18     The held address following the frame in every cycle but the
                transfer load changes only at byte 1 of the next frame, after
                the core has taken the fields.
seed 5   23     Sweep mode ending one cycle late after the power-up clear is
                never seen, since no sample reaches a lane before the law
                table is loaded again.
seed 6   7, 107 A slab read register that loads in every cycle holds the same
                word, since the macro output changes only on a read.
seed 7   2      A lane busy flag that leaves out the step and fold stages
                changes nothing, since the sweep starts after both are empty.
seed 7   25     Bit 14 of the dropped-rows count needs 16,384 dropped scans,
                beyond any run of the bench.
======== ====== ==============================================================

5. Bench and run time
=====================

The bench keeps twelve runs. In the sign-off's bench check they take 11.9 s
together, against about 8 s before, and ``test=slots`` is the longest at
4.9 s. The design, bench and coverage checks passed with the changed bench
(lines 788 of 788 and branches 380 of 380 with the old exclusion). With the
final bench, built by the sign-off in run 35, all twelve runs passed from
random register values (``+verilator+rand+reset+2``) with simulator seeds 3,
7, 11 and 19, 48 runs in all. Gate-level simulation of the changed bench runs
in run 35.

6. Run 35: whole sign-off with the changed bench
================================================

The whole sign-off was run again on run 28's layout, which did not change,
with the bench, specification and configuration of commit 4893671:

::

    signoff run signoff/vvp.toml -j 11 -D flow_dir=build/flow --record --out build/signoff/vvp

It ended with ``SIGNOFF PASS`` in 34 min 11 s, and every recorded figure
equals run 28's, so ``runs/signoff.csv`` did not change. The checks that read
the bench are listed below.

=========== ================================================================
Check       Result in run 35
=========== ================================================================
bench       16 of 16 items passed
gatesim     24 of 24 items passed, with ``test_mode`` driven high in
            ``test=core_reset`` on the synthesized and final netlists
coverage    lines 789 of 789, branches 382 of 382, without the exclusion of
            the reset synchronizers' bypass
mutants     27 of 30 and 18 of 20 (the default draw)
=========== ================================================================

::

    PASS  gatesim      24 of 24 items passed, 746 s
    PASS  mutants      2 of 2 items passed, 896 s
    SIGNOFF PASS vvp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The acquisition-window power run gave 46.3 mW against the turnaround's
73.2 mW, as in run 28. The project's own checks then passed on the same
layout with run 35's power tables and parasitics (reset-X, scan shift through
the eight chains, drop and electromigration at 1.25 times peak, TopMetal2
spacing, and the clock tree at both corners and modes), with run 28's figures,
for example a drop of 4.89 mV (0.41%) on VDD at the typical corner.

7. Run 36: release
==================

``make release CHECK_THREADS=11`` then ran the sign-off with its release bars
on the same layout and bench, and gave ``SIGNOFF PASS`` with 30 checks passed,
every recorded figure within 2% of ``runs/signoff.csv``:

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vvp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The CI run (``.ci/run``, with an empty HOME) passed on a clean clone of
commit 747303c in 13 minutes 21 seconds, against 10 minutes 25 seconds
before the bench changes.

8. Runs 37 and 38: draws with seeds 8 and 9
===========================================

Two more draws were run with the changed bench at commit bc1f1d8, as in
section 1. Both pass their bars, and their survivors were not yet analyzed,
so none of them has a new test or a written reason. They are listed below as
sign-off named them.

======== =================== ================================================
Draw     Caught              Survivors
======== =================== ================================================
seed 8   26 of 30, 17 of 20  3, 5, 22, 26 (all); 91, 101, 110 (control)
seed 9   28 of 30, 17 of 20  6, 25 (all); 94, 98, 102 (control)
======== =================== ================================================

Their survivors are analyzed in runs/18_mutant_draws_8_11.rst.
