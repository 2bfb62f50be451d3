.. ----------------------------------------------------------------------------
.. 18_mutant_draws_8_11.rst : mutant draws with seeds 8 to 11 and sign-off
.. ----------------------------------------------------------------------------

========================================================
Runs 39 to 42: mutant draws, seeds 8 to 11, and sign-off
========================================================

1. Setup
========

Runs 37 and 38 (record 17) left twelve survivors that had not been analyzed.
Two more draws were run on the frozen RTL at commit 4225efa, with the bench of
that commit, from a clean clone:

::

    signoff run signoff/vvp.toml --only mutants --seed N -j 4 --out DIR

The draw with seed 10 (run 39) missed its bar over all modules, and seed 11
(run 40) passed. Every survivor of the four draws was then caught by a new
check in the bench or explained beside the nearest test. The RTL did not
change. All draws, the default and seeds 2 to 7 among them, were run again
with the changed bench of commit 68deb9a, and run 41 is the whole sign-off
with it.

Seed 10 failed before the changes:

::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

2. Results
==========

The table gives the mutants caught over all modules (bar 26 of 30) and in
control logic (bar 14 of 20), before and after the bench changes.

======== ========== ================== ================== =========================
Draw     Run        Before             After              Survivors after
======== ========== ================== ================== =========================
default  (each run) 27 of 30, 18 of 20 27 of 30, 19 of 20 19, 24, 30, 99
seed 2   21         26 of 30, 20 of 20 26 of 30, 20 of 20 11, 14, 17, 26
seed 3   22         29 of 30, 19 of 20 29 of 30, 19 of 20 8, 91
seed 4   31         30 of 30, 19 of 20 30 of 30, 19 of 20 108
seed 5   32         27 of 30, 20 of 20 27 of 30, 20 of 20 12, 18, 23
seed 6   33         29 of 30, 19 of 20 29 of 30, 19 of 20 7, 107
seed 7   34         28 of 30, 20 of 20 28 of 30, 20 of 20 2, 25
seed 8   37         26 of 30, 17 of 20 27 of 30, 18 of 20 5, 22, 26, 91, 110
seed 9   38         28 of 30, 17 of 20 28 of 30, 17 of 20 6, 25, 94, 98, 102
seed 10  39         25 of 30, 16 of 20 26 of 30, 17 of 20 6, 12, 21, 22, 91, 96,
                                                          106
seed 11  40         29 of 30, 18 of 20 30 of 30, 19 of 20 108
======== ========== ================== ================== =========================

The "Before" column of the earlier draws gives their counts after the bench
changes of record 17. The default draw's control survivor 93 is now caught as
well.

3. Bench changes
================

Each new check was seen to fail on its mutant, by the bench built against
that draw's mutated netlist with the one mutant selected. The checks and the
first failing line of each are listed below.

========== ============ =============================================================
Mutant     Run          Check and failing line
========== ============ =============================================================
seed 8/3   slots        the window follows the probe one position at a time
                        (origins 513 to 768), and each scan at a new origin must
                        merge with the row that the descending pass stored:
                        ``top row of scan 1171 beat 2 is 0051000000000000,
                        expected 0061000000000000``
seed 11/14 slots        the same check: ``top row of scan 1043 beat 3 is
                        0000000000420000, expected 0000000000590000``
seed 10/25 slots        the same check: ``top row of scan 1216 beat 2 is
                        0035000000000000, expected 002a000000000000``
seed 8/101 window       ORIGIN written 1,000, then 1,200 and 1,190 at ring rate,
                        so the second move lands during the first one's slot
                        clear, and positions 1,406 and 1,445 must read zero:
                        ``top row of scan 91 beat 1 is 0000000000e50000,
                        expected 00000000001e0000``
seed 11/94 window       twelve moves by one position, landing five clk_core
                        cycles apart across the end of a turnaround; either
                        window may apply to that scan, but the slot that enters
                        must read zero: ``top row of scan 102 beat 1 is
                        0000000000ff0000, expected 0000000000520000``
seed 10/105 core_reset  every core reset after power-on must hold ``m_axis_tdata``,
                        ``m_axis_tuser`` and ``m_axis_tlast`` at 0: ``m_axis tdata
                        0000000000000000 tuser 00 tlast 1 in core reset,
                        expected 0``
========== ============ =============================================================

The offsets of the twelve moves were chosen from a scratch copy of the bench
that read the engine's state, which is not in the repository. The interface
specification (section 7.1) gained one sentence: while rst_core_n is
asserted, ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` are 0. The
reference model did not change, since it does not model port values in reset.

4. Survivors
============

Each remaining new survivor changes no output at the specified clocks, or
only in an order that the specification leaves free. The reasons stand in
the bench and are summarized below.

=============== =================================================================
Draw and number Reason no test can show it
=============== =================================================================
8/5, 9/102      A sweep beat pipeline or a lane read strobe without reset is
                empty within six clk_core edges of the reset, far inside its
                160 ns minimum, while the power-up clear owns the end-view
                macros and sweep mode keeps the strobe off the slabs.
8/22            Extra reads of slab macro 0 are never used, since each merge
                takes its word two cycles after its own read, and a read beside
                a write only passes the written word through.
9/25, 9/94,     Samples reach a lane at most every second cycle, so fold column,
10/96           fold amplitude and write macro flags that load one cycle off
                still hold the right value where they are read.
11/108          A forward that ignores sweep mode changes nothing, since the
                sweep starts only when every lane is idle.
10/12           A merge clock that never stops changes nothing, since every
                merge register loads only under its own enable.
8/26, 10/21     An extra slot-clear step, or a kept length with bit 1 set, only
                clears slots that are cleared anyway, because two ORIGIN writes
                reach the core at least 53 clk_core cycles apart and a row
                update holds a clear for 28 at most.
10/106          An origin register that loads in every cycle differs only when
                ORIGIN changes again within two cycles.
9/98, 10/6      A window idle flag that misses the first cycle of a move acts
                as a move two cycles later, and the latency from the ring to
                the core is not specified.
8/91            A replayed CONTROL whose final flag clears at the next clk_ring
                edge is taken by the core within three clk_core cycles.
8/110           The same mutant as seed 2/11, whose reason was already in the
                bench.
9/6             A reset synchronizer whose first stage is stuck at 1 releases
                the core one edge early, which cannot be seen for the same
                reason as seed 5/12.
10/22           Sweep mode is set only on entering a sweep and cleared at the
                end of every turnaround, so clearing it in idle cycles as well
                changes nothing.
10/91           A STATUS copy taken one clk_ring cycle later is the same copy,
                and its lag has only a lower bound.
=============== =================================================================

Several of these come from redundant terms in the RTL (the sweep-mode term in
the lane forward, the clear-done term of sweep mode, the merge clock gate's
enable, the distance term of the window idle flag). They are not faults, and
the RTL is frozen, so they stay.

5. Bench and run time
=====================

The bench keeps twelve runs. Sign-off's bench check gave 12.7 s for the
twelve runs together with the first changed bench and 16.8 s with the final
one on four shared cores, against 11.9 s before, and ``test=slots`` is the
longest at about 9 s. It now simulates 22.6 ms against its 30 ms watchdog.
The longest mutant run in the new draws took 31.8 s of wall time. The
design, bench and coverage checks passed with the final bench, with lines
789 of 789 and branches 382 of 382, and all twelve runs passed from random
register values (``+verilator+rand+reset+2``) with simulator seeds 3, 7, 11
and 19, 48 runs in all.

6. Run 41: whole sign-off with the changed bench
================================================

The whole sign-off was run again on run 28's layout, which did not change,
with the bench and specification of commit 68deb9a:

::

    signoff run signoff/vvp.toml -j 11 -D flow_dir=build/flow --record --out build/signoff/vvp

It ended with ``SIGNOFF PASS`` in about 38 minutes, and every recorded figure
equals run 28's, so ``runs/signoff.csv`` did not change. The checks that read
the bench are listed below.

=========== ================================================================
Check       Result in run 41
=========== ================================================================
bench       16 of 16 items passed
gatesim     24 of 24 items passed on the synthesized and final netlists
coverage    lines 789 of 789, branches 382 of 382
mutants     27 of 30 and 19 of 20 (the default draw)
=========== ================================================================

::

    PASS  gatesim      24 of 24 items passed, 795 s
    PASS  mutants      2 of 2 items passed, 951 s
    SIGNOFF PASS vvp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The acquisition-window power run gave 46.3 mW against the turnaround's
73.2 mW, as in run 28. The project's own checks then passed on the same
layout with run 41's power tables and parasitics (reset-X, scan shift through
the eight chains, drop and electromigration at 1.25 times peak, TopMetal2
spacing, and the clock tree at both corners and modes), with run 28's
figures, for example a drop of 4.89 mV (0.41%) on VDD at the typical corner.
The bench binary that run 41 built passed all twelve runs from random register
values with simulator seeds 3, 7, 11 and 19, 48 runs in all.

7. Run 42: release
==================

``make release CHECK_THREADS=11`` then ran the sign-off with its release bars
on the same layout and bench, and gave ``SIGNOFF PASS`` with 30 checks passed,
every recorded figure within 2% of ``runs/signoff.csv``:

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vvp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The CI run (``.ci/run``, with an empty HOME) passed on a clean clone of
commit b3683ab in 14 minutes 3 seconds.
