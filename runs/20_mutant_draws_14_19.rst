.. ----------------------------------------------------------------------------
.. 20_mutant_draws_14_19.rst : mutant draws with seeds 14 to 19 and sign-off
.. ----------------------------------------------------------------------------

==========================================================
Runs 47 to 54: mutant draws, seeds 14 to 19, and sign-off
==========================================================

1. Setup
========

Six more draws were run on the frozen RTL with the bench of commit 6753632,
as in runs/19_mutant_draws_12_13.rst, three at a time with four threads each:

::

    signoff run signoff/vvp.toml --only mutants --seed N -j 4 --out DIR

All six passed their bars, seed 19 only just (26 of 30 against 26), and left
twenty survivors that earlier draws had not left. Several pointed at a weak
bench: a lane's fold compare with one bit of the wall depth stuck at 0, a
window slot's valid bit inverted between its fills and clears, the output
buffer freed at the header of a top row packet, and bit 14 of the NOT_TAKEN
count stuck at 0. Seven new checks now catch seven of them, each written from
the interface specification. The RTL did not change. The draws were run again
with the bench of commit 53ef0c9.

2. Results
==========

The table gives the mutants caught over all modules (bar 26 of 30) and in
control logic (bar 14 of 20), before and after the bench changes.

======== ===== ================== ================== =========================
Draw     Run   Before             After              Survivors after
======== ===== ================== ================== =========================
seed 14  47    28 of 30, 19 of 20 29 of 30, 19 of 20 8, 98
seed 15  48    28 of 30, 18 of 20 28 of 30, 18 of 20 4, 10, 100, 104
seed 16  49    28 of 30, 19 of 20 28 of 30, 20 of 20 0, 7
seed 17  50    27 of 30, 17 of 20 27 of 30, 17 of 20 12, 14, 19, 94, 95, 99
seed 18  51    27 of 30, 19 of 20 29 of 30, 19 of 20 11, 95
seed 19  52    26 of 30, 18 of 20 28 of 30, 19 of 20 1, 29, 93
======== ===== ================== ================== =========================

3. Bench changes
================

Each new check was seen to fail on its mutant, by the bench built against
that draw's mutated netlist with the one mutant selected, and to pass on the
same build with no mutant selected. The checks and the first failing line of
each are listed below.

=========== ========== ===============================================================
Mutant      Run        Check and failing line
=========== ========== ===============================================================
seed 14/3   registers  16,384 writes refused in one core reset, after which
                       NOT_TAKEN must equal the count: ``register 5 reads
                       0000000000000004, expected 0000000000004004``
seed 16/109 registers  STATUS read at each phase of the status handshake, byte 1
                       less than three clk_ring cycles after a header is
                       accepted, must not show that scan: ``STATUS flags 001011
                       only 93.6 ns after the header was accepted``
seed 18/27  raster     every lane walks one row a sample past the third wall
                       crossing, at WALL 126 and 40, loud on the direct leg and
                       quiet on the skips: ``side column of scan 22 beat 1 is
                       8786858483fbfcfd, expected 8786858483828180``
seed 19/11  registers  STATUS read with byte 1 at the eighth clk_ring edge after a
                       ring reset alone: ``STATUS 0000000000000000 at the eighth
                       clk_ring edge after a ring reset, expected
                       0000000300000000``
seed 19/94  dma        DMA ready dropped after the third beat of a top row packet
                       while the next scan ends, which must be dropped:
                       ``dropped-rows count 7 with a top row packet held across a
                       turnaround, expected 8``
seed 19/31  slots      each slot pass scans lower than the pass before, so a
                       stale row always shows: ``top row of scan 1047 beat 2 is
                       0030000000000000, expected 005e000000000000``
seed 18/2   slots      256 ORIGIN jumps of 257 positions, each ending its full
                       clear on the slot that a waiting row update reads next:
                       ``top row of scan 1360 beat 2 is 008a000000000000,
                       expected 000c000000000000`` (scan 1360 failed with
                       simulator seeds 1 to 4)
=========== ========== ===============================================================

The last check starts each ORIGIN write 1,870 clk_core cycles after its
scan's last beat, an offset taken from the sweep length and the ring write
time, so that the move lands late in the sweep. A move that lands after the
row check instead would leave the check unexercised, so the run fails when
any scan follows the old window. That guard was seen to fail with the offset
set to 2,040 in a scratch copy. The interface specification does not give the
latency from a write's byte 10 to the core, so a change of that latency shows
as this failure and not as a silent pass.

The interface specification gained two sentences. A read value is taken at
the rising edge of clk_ring that samples byte 1 (section 6.1), and after a
ring reset alone a STATUS read whose byte 1 arrives at the eighth rising edge
of clk_ring after the release, or later, returns the copy again (section 6.2).
The RTL takes its copy at the fifth edge. Before, the specification set no
bound on how long STATUS stays stale after a ring reset. The reference model
did not change.

4. Survivors
============

Each remaining new survivor changes no output at the specified clocks. The
reasons stand in the bench and are summarized below.

=============== =================================================================
Draw and number Reason no test can show it
=============== =================================================================
15/4, 17/14     A lane busy flag that leaves out any stage but the write
                changes nothing. The drain count holds the sweep until the last
                sample is in the write stage.
19/93           A sweep that starts without waiting for idle lanes starts one
                cycle sooner, and sweep mode takes the slabs in the cycle after
                the last slab write, so nothing else changes.
17/95           A law active flag whose output is inverted, its hold path
                included, toggles in every cycle in which it holds, and still
                reads right on every issue phase.
17/94           The same kind as seed 9/94, a fold register that loads one
                cycle off and holds the right value where it is read.
18/11           The same kind as seeds 5/12 and 9/6, a core reset synchronizer
                that releases one edge early behind the 512-cycle clear.
15/104, 19/29,  The same kind as seed 10/12, a merge clock that runs more often
16/0            than it must, while every merge register loads only under its
                own enable.
16/7            The same mutant as seed 8/26.
17/19           A merge amplitude flop whose output is inverted, its hold path
                included, matches the reason already in the bench.
18/95           The same kind as seed 8/91, a replayed CONTROL whose final flag
                clears at the next clk_ring edge.
19/1            A dump row fill that the end of a scan does not cut short reads
                its row before the sweep, which starts at most two cycles
                later, and the packet carries the count of the view it read.
=============== =================================================================

The survivors that earlier draws had already left and explained (reset
synchronizer stage 1 stuck at 1, a lane's merge flag inverted, the sweep-mode
term of the lane forward, a slab wrapper's read flag stuck at 1, a clock
gate's test enable stuck at 1, a lane step flag without reset) were not
analyzed again.

The lane busy terms other than the write stage are redundant in the RTL, and
the merge clock gate's enable only saves power. They are not faults, and the
RTL is frozen, so they stay.

5. Bench and run time
=====================

The bench keeps twelve runs. Sign-off's bench check gave 23.4 s for the
twelve runs together with the bench of commit 53ef0c9, against 12.9 s in
run 45. ``test=registers`` now simulates 8.4 ms (watchdog 16 ms) and holds
rst_core_n low for 93.9% of its time, which the bench check still accepts,
since another run applies the reset for under half its time. ``test=slots``
is the longest run. The design, bench and coverage checks passed with lines
789 of 789 and branches 382 of 382.

The bench binary that run 53 built passed all twelve runs from random register
values (``+verilator+rand+reset+2``) with simulator seeds 3, 7, 11 and 19, 48
runs in all.

6. Run 53: whole sign-off with the changed bench
================================================

The whole sign-off was run again on run 28's layout, which did not change,
with the bench and specification of commit 53ef0c9:

::

    signoff run signoff/vvp.toml -j 11 -D flow_dir=build/flow --record --out build/signoff/vvp

It ended with ``SIGNOFF PASS`` in about 41 minutes, and every recorded figure
equals run 28's, so ``runs/signoff.csv`` did not change. The checks that read
the bench are listed below.

=========== ================================================================
Check       Result in run 53
=========== ================================================================
bench       16 of 16 items passed
gatesim     24 of 24 items passed on the synthesized and final netlists
coverage    lines 789 of 789, branches 382 of 382
mutants     27 of 30 and 19 of 20 (the default draw, survivors 19, 24, 30
            and 99 as before)
=========== ================================================================

::

    PASS  gatesim      24 of 24 items passed, 1086 s
    PASS  mutants      2 of 2 items passed, 1245 s
    SIGNOFF PASS vvp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Gate-level simulation took 1,086 s against 726 s in run 45, most of it in
the longer ``test=registers`` and ``test=slots``. The acquisition-window power
run gave 46.3 mW against the turnaround's 73.2 mW, as in run 28. The
project's own checks then passed on the same layout with run 53's power
tables and parasitics (reset-X, scan shift through the eight chains, drop and
electromigration at 1.25 times peak, TopMetal2 spacing, and the clock tree at
both corners and modes), with run 28's figures, for example a drop of 4.89 mV
(0.41%) on VDD at the typical corner and 5.44 mV (0.50%) at the slow corner.

The draws with seeds 2 to 13 were not run again with this bench, which
only adds checks and comments.

7. Run 54: release
==================

``make release CHECK_THREADS=11`` then ran the sign-off with its release bars
on the same layout and bench, and gave ``SIGNOFF PASS`` with 30 checks passed,
every recorded figure within 2% of ``runs/signoff.csv``:

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vvp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The CI run (``.ci/run``, with an empty HOME) passed on a clean clone of
commit 148aecb in 18 minutes 14 seconds, against 14 minutes 39 seconds with
the bench of run 45. Its mutant check took 1,026 s on four cores, most of the
increase.
