.. ----------------------------------------------------------------------------
.. 19_mutant_draws_12_13.rst : mutant draws with seeds 12 and 13 and sign-off
.. ----------------------------------------------------------------------------

==========================================================
Runs 43 to 46: mutant draws, seeds 12 and 13, and sign-off
==========================================================

1. Setup
========

Two more draws were run on the frozen RTL with the bench of commit b3683ab,
as in runs/18_mutant_draws_8_11.rst:

::

    signoff run signoff/vvp.toml --only mutants --seed N -j 4 --out build/so-mutN

Both passed their bars. Every survivor was then caught by a new check in the
bench or explained beside the nearest test, the RTL did not change, and both
draws were run again with the bench of commit 4011423. The draws with seeds 2
to 11 were not run again with it, since it adds one check and comments only,
and the default draw ran in run 45.

2. Results
==========

The table gives the mutants caught over all modules (bar 26 of 30) and in
control logic (bar 14 of 20), before and after the bench change.

======== ===== ================== ================== =========================
Draw     Run   Before             After              Survivors after
======== ===== ================== ================== =========================
seed 12  43    28 of 30, 19 of 20 28 of 30, 19 of 20 25, 30, 100
seed 13  44    28 of 30, 18 of 20 29 of 30, 18 of 20 8, 106, 110
======== ===== ================== ================== =========================

3. Bench change
===============

Seed 13's mutant 7 marks the beat that waits in entry 0 of the input buffer
as the scan's last when ``tlast`` enters entry 1, so a scan from a full-rate
source ends one beat early. ``test=raster`` now sends two scans of 23 beats
from a full-rate source, so that the last beat enters each entry once, with
an amplitude of 200 in the last sample and 1 in every other. The bench built
against the draw's mutated netlist with that mutant selected failed at its
first check:

::

    ERROR  side column of scan 18 beat 3 is 0000000101010101, expected 0000c80101010101

The same build without a mutant selected passed. The specification did not
change, since a source faster than one beat every two cycles is already
throttled and not stalled (interface specification, section 3.2).

4. Survivors
============

Each other survivor changes no output at the specified clocks. The reasons
stand in the bench and are summarized below.

=============== =================================================================
Draw and number Reason no test can show it
=============== =================================================================
12/25           A lane step flag without reset is 0 after one clk_core edge of
                the reset, while the fold stage is held in reset and the
                power-up clear owns the macros.
12/30           The core's WALL register without reset is written by the replay
                before the CONTROL that makes the core ready, and the lanes
                read it only at a law start.
12/100          A drain count that wraps below zero only delays a sweep that
                could not start at once, by 31 cycles at most. The workload's
                worst turnaround stays 2,092 cycles with it.
13/8            The same mutant as seed 5/12. An inverted bypass select also
                sends the test-mode release through the synchronizer, two edges
                late, and the 512-cycle clear hides that as well.
13/106          A side row maximum that loads in every cycle changes nothing,
                since the sweep steps it in one unbroken run that starts a row.
13/110          The same kind as seed 9/94, a fold column register that loads
                one cycle off and still holds the right value where it is read.
=============== =================================================================

5. Bench
========

The design, bench and coverage checks passed with the changed bench, with
lines 789 of 789 and branches 382 of 382. The twelve runs took 12.9 s
together in sign-off's bench check, and ``test=raster`` grew by less than a
second. All twelve runs passed from random register values
(``+verilator+rand+reset+2``) with simulator seeds 3, 7, 11 and 19, 48 runs
in all.

6. Run 45: whole sign-off with the changed bench
================================================

The whole sign-off was run again on run 28's layout, which did not change,
with the bench of commit 4011423:

::

    signoff run signoff/vvp.toml -j 11 -D flow_dir=build/flow --record --out build/signoff/vvp

It ended with ``SIGNOFF PASS`` in about 38 minutes, and every recorded figure
equals run 28's, so ``runs/signoff.csv`` did not change. The bench check
passed 16 of 16 items, gate-level simulation 24 of 24, coverage 789 of 789
lines and 382 of 382 branches, and the default mutant draw 27 of 30 and 19 of
20.

::

    PASS  gatesim      24 of 24 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 1005 s
    SIGNOFF PASS vvp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The acquisition-window power run gave 46.3 mW against the turnaround's
73.2 mW, as in run 28, and the project's own checks passed with run 45's
power tables and parasitics, with run 28's figures (for example a drop of
4.89 mV, 0.41%, on VDD at the typical corner). The bench binary that run 45
built passed all twelve runs from random register values with simulator
seeds 3, 7, 11 and 19, 48 runs in all.

7. Run 46: release
==================

``make release CHECK_THREADS=11`` then gave ``SIGNOFF PASS`` with its release
bars on the same layout and bench, with 30 checks passed and every recorded
figure within 2% of ``runs/signoff.csv``:

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vvp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The CI run (``.ci/run``, with an empty HOME) passed on a clean clone of
commit a7eca5b in 14 minutes 39 seconds.
