.. ----------------------------------------------------------------------------
.. 21_mutant_draws_2_13.rst : mutant draws with seeds 2 to 13, current bench
.. ----------------------------------------------------------------------------

=========================================================
Runs 55 to 66: mutant draws, seeds 2 to 13, current bench
=========================================================

1. Setup
========

The draws with seeds 2 to 13 had last been run with the benches of commits
68deb9a (seeds 2 to 11) and 4011423 (seeds 12 and 13). All twelve were run
again on the frozen RTL (27,188 synthesized cells) with the bench of commit
53ef0c9, two at a time with four threads each, from commit 18d51ef, whose
bench, model, RTL and sign-off configuration equal those of 53ef0c9:

::

    signoff run signoff/vvp.toml --only mutants --seed N -j 4 --out DIR

All twelve passed both bars, with the counts and survivors of their last
earlier runs. The only difference was seed 13's mutant 112, a lane write flag
without reset, which earlier draws had proved equivalent and which this draw
left as a survivor because its proof gave no answer. One earlier explanation
did not hold (seed 3's mutant 91, record 14), and a new check in
``test=window`` now catches that mutant. The RTL did not change. All twelve
draws were then run again with the bench of commit 6ca7e31.

2. Results
==========

The table gives the mutants caught over all modules (bar 26 of 30) and in
control logic (bar 14 of 20), before and after the bench change.

======== ===== ================== ================== =========================
Draw     Run   Before             After              Survivors after
======== ===== ================== ================== =========================
seed 2   55    26 of 30, 20 of 20 26 of 30, 20 of 20 11, 14, 17, 26
seed 3   56    29 of 30, 19 of 20 29 of 30, 20 of 20 8
seed 4   57    30 of 30, 19 of 20 30 of 30, 19 of 20 108
seed 5   58    27 of 30, 20 of 20 27 of 30, 20 of 20 12, 18, 23
seed 6   59    29 of 30, 19 of 20 29 of 30, 19 of 20 7, 107
seed 7   60    28 of 30, 20 of 20 28 of 30, 20 of 20 2, 25
seed 8   61    27 of 30, 18 of 20 27 of 30, 18 of 20 5, 22, 26, 91, 110
seed 9   62    28 of 30, 17 of 20 28 of 30, 17 of 20 6, 25, 94, 98, 102
seed 10  63    26 of 30, 17 of 20 26 of 30, 17 of 20 6, 12, 21, 22, 91, 96,
                                                     106
seed 11  64    30 of 30, 19 of 20 30 of 30, 19 of 20 108
seed 12  65    28 of 30, 19 of 20 28 of 30, 19 of 20 25, 30, 100
seed 13  66    29 of 30, 17 of 20 29 of 30, 18 of 20 8, 106, 110
======== ===== ================== ================== =========================

Before the change seed 3 also left mutant 91 and seed 13 mutant 112. Each
draw took 518 to 828 s before the change and 451 to 638 s after it, two side
by side on eight cores that other runs also used. No mutant that the bench of
53ef0c9 caught survived the changed bench.

3. Bench change
===============

Record 14 gave seed 3's mutant 91 as unobservable. The mutant inverts the
state test of the row flags, so the window flag and the keep flag of a row
load in every cycle with an idle window except in the row check. When an
ORIGIN move reaches the core late in a sweep, the row check waits for the
slot clear and decides on the new window, but the mutant's window flag still
holds the old window's answer from the last idle cycle before the move. For
a position that the move brings in, the row read loads the flag again, so
nothing shows. For a position that the move takes out, the row is not read
and the stale flag reaches the packets. Record 14 held that this cannot be
told from a move that lands after the row update. That is true only while
the slot is empty, since a move after the update makes the top row carry the
merged slot.

``test=window`` now fills the last position of the window with a high row,
scans it again with a low row and starts an ORIGIN write that moves the
window by 257 positions 1,870 clk_core cycles after that scan's last beat, as
the slots test does for entering positions. It does this twice. The model
expects the new window, so the packets must show the window flag clear and
the low row alone. A run in which the move lands after the row check fails as
well, so the check cannot pass unexercised.

The bench built against seed 3's mutated netlist with mutant 91 selected
failed at the first of the two scans:

::

    ERROR  top row of scan 120 beat 1 is 0000000000180000, expected 0000000000da0000
    ERROR  an ORIGIN move landed after the row check of its scan, so its wait went unchecked

The side column followed the alternative outcome (window flag set), and the
top row then carried the low row where that outcome needs the merged slot.
The same build with no mutant selected passed, and so did the bench built on
the RTL. The interface specification did not change, since an ORIGIN change
already applies at once to the window test and a row update waits for the
clear (section 6.4).

4. Survivors
============

Every other survivor was explained in an earlier record. Each reason was
read again against the frozen RTL and still holds, and each mutant also
passed the checks added since its record. The reasons are listed below with
the record that gives them.

=============== ====== ======================================================
Draw and number Record Reason no test can show it
=============== ====== ======================================================
2/11, 8/110     14, 18 status request synchronizer output without reset
2/14            14     replay start while the core is not alive
2/17            14     window origin register without reset
2/26            14     scan position register without reset
3/8             14     end-view read register loading in every cycle
4/108           17     core capture registers loading in every cycle
5/12, 13/8      17, 19 core reset synchronizer bypass select inverted
5/18            17     held address following the frame
5/23            17     sweep mode ending one cycle late after the clear
6/7, 6/107      17     slab read register loading in every cycle
7/2             17     lane busy flag without the step and fold stages
7/25            17     bit 14 of the dropped-rows count (16,384 scans)
8/5, 9/102      18     sweep beat pipeline or lane read strobe without reset
8/22            18     extra reads of slab macro 0
8/26, 10/21     18     extra slot-clear step or kept length with bit 1 set
8/91            18     replayed CONTROL final flag cleared one edge early
9/6             18     reset synchronizer first stage stuck at 1
9/25, 9/94,     18, 19 fold and write registers loading one cycle off
10/96, 13/110
9/98, 10/6      18     window idle flag missing the first cycle of a move
10/12           18     merge clock that never stops
10/22           18     sweep mode cleared in idle cycles as well
10/91           18     STATUS copy taken one clk_ring cycle later
10/106          18     origin register loading in every cycle
11/108          18     lane forward ignoring sweep mode
12/25           19     lane step flag without reset
12/30           19     core WALL register without reset
12/100          19     drain count wrapping below zero
13/106          19     side row maximum loading in every cycle
=============== ====== ======================================================

Two of them met checks added since their records. Seed 10's mutant 91 takes
the STATUS copy one clk_ring cycle later, and it still passes the read at the
eighth clk_ring edge after a ring reset that record 20 added. Mutants 9/98 and
10/6 passed the new window check, whose moves reach the core well before the
row check, while the idle flag misses only the first cycle of a move.

Seed 13's mutant 112 removes the reset of lane 2's write flag. Its proof
finished in 10 s in the earlier draws of seed 13, its log in the draw with the
bench of 53ef0c9 is empty, and it was proved again in 9.4 s in the draw with
the changed bench. The flag follows the lane's merge flag, which is reset, on
the free clock, so it is 0 one clk_core edge into the reset, while sweep mode
keeps it off the slab macros. This reason now stands in the bench beside the
core reset test, with the read strobe and step flag.

5. Bench and run time
=====================

``test=window`` simulates 4.250 ms against 4.145 ms before, with 197 scans
against 193, which adds 0.2% to the 52.0 ms that the twelve runs simulate
together. In the bench builds of the draws with seeds 3 and 13 the window run
took 3.31 s and 3.46 s of wall time, against 3.21 s and 3.39 s before, and
the twelve runs took 33 s to 38 s together on loaded cores, before and after
alike. Sign-off's bench check, which gave 23.4 s with the bench of 53ef0c9,
was not run with the changed bench.

The twelve runs passed in the simulator from all ones with the changed bench,
and ``test=window`` passed from random register values
(``+verilator+rand+reset+2``) with simulator seeds 3, 7, 11 and 19. The other
runs did not change and were not repeated from random values.

``test=slots`` now simulates 27.3 ms against its 30 ms watchdog, against
22.6 ms in record 18. It did not change here.

6. Not run
==========

The whole sign-off, its bench, gate-level simulation and coverage checks, the
default draw and the draws with seeds 14 to 19 were not run with the bench of
6ca7e31. Gate-level
simulation of the new check and its coverage are therefore unchecked. Seeds
beyond 19 were not drawn.
