.. ----------------------------------------------------------------------------
.. 14_mutant_draws.rst : mutant draws with seeds 2 and 3
.. ----------------------------------------------------------------------------

=========================================
Runs 21 and 22: mutant draws, seeds 2, 3
=========================================

1. Setup
========

The default mutant draw had passed since the bench was written. Two more
draws were run on the frozen RTL to find what the bench misses:

::

    signoff run signoff/vvp.toml --only mutants --seed 2 -j 4 --out build/so-mut2
    signoff run signoff/vvp.toml --only mutants --seed 3 -j 4 --out build/so-mut3

2. Results
==========

The draw with seed 2 missed its bar. The table gives the mutants caught over
all modules (bar 26 of 30) and in control logic (bar 14 of 20), before and
after the bench changes of section 3.

======== ================== ================== ==================
Draw     Before             After              Verdict after
======== ================== ================== ==================
default  27 of 30, 18 of 20 27 of 30, 18 of 20 pass
seed 2   25 of 30, 20 of 20 26 of 30, 20 of 20 pass
seed 3   28 of 30, 18 of 20 29 of 30, 18 of 20 pass
======== ================== ================== ==================

3. Bench changes
================

* ``test=ring_reset`` gained a replay after a late ring release. Both resets
  fall together, the core is released first and clears its macros, and the
  ring is released 720 clk_core cycles later. A write at the first handled
  edge falls inside the replay and must not be taken, and the STATUS read
  straight after it must not show the core ready. It catches seed 2's mutant 9
  (``cfg_replayed`` stuck at 1 in the core's ready term), which reported the
  core ready before the replay. The Interface specification now states when
  the replay is complete and that writes are not taken during the replay
  after either reset (sections 6.2, 6.3 and 7.2).
* ``test=slots`` scans every slot a second time at once with lower
  amplitudes, which must merge with the fill. It catches seed 3's mutant 6,
  whose slot 205 took its valid bit from a fill of slot 237.
* The ring monitor judged ``ring_out_valid`` at a clk_ring edge on which the
  ring reset fell, and failed ``test=ring_reset`` with simulator seeds 4 and
  11 (the reset fell at 450,515.0 ns, on the edge). It now judges the output
  in reset only where the reset was already low at the falling edge before.
  All 16 seeds tried then pass. The changed check was seen to fail at 78 ns
  in the simulator on a scratch copy of the RTL whose ``ring_out_valid`` is
  set in reset.

The bench still has twelve runs, about 9 s together. With the changed bench,
sign-off's lock, design, bench, gatesim, mutants and coverage checks passed
again on the layout of run 20 (lines and branches 100%), and so did the draws
with seeds 2 and 3.

4. Survivors
============

Each remaining survivor changes no output at the specified clocks, or only in
an order that the specification leaves free. The reasons are listed below.

======== ====== ==============================================================
Draw     Number Reason no test can show it
======== ====== ==============================================================
seed 2   11     The status request synchronizer's output flop follows a first
                stage that is reset, so it is 0 from the first clk_ring edge
                in reset, and all it feeds is held in reset until then.
seed 2   14     A replay start while the core is not alive only reloads the
                held fields while no request is up. The core takes a transfer
                within three clk_core cycles, before the next clk_ring edge.
                It would show only with clk_core below about 75 MHz.
seed 2   17     In core reset ORIGIN is 0 and the move flags are held clear,
                so the window's origin register loads 0 at the first edge.
seed 2   26     The scan position is read only in a turnaround and its
                packets, and every scan after a core reset opens with a header
                that loads it first.
seed 3   8      The end-view read register loading in every cycle (the reason
                stands in the bench beside the dump test).
seed 3   91     The in-window flag of a row loading outside its check shows
                only when an ORIGIN move lands while the row update waits for
                the window clear. From the ports that cannot be told from a
                move that lands after the update, which gives the same result.
                (This reason did not hold: record 21.)
seed 3   94     The dump's scan count loading in every state shows only if a
                row read before a turnaround were sent after it. The packer
                reads its row buffer directly and frees it at the row's last
                beat, so that never happens. A held-dump scan was tried and
                did not catch it. (This reason did not hold: record 17.)
======== ====== ==============================================================

The survivors of the default draw are explained in the bench. Draws beyond
seed 3 were not run. At the time of these draws the bench's first reset check
judged the outputs at the first clk_core edge, and some runs failed there when
started from random register values. That was mended later (record 15,
section 6). With the mended bench the draws with seeds 2 and 3 were run again
on the layout of run 27 and gave the same counts and survivors (26 of 30 and
20 of 20, 29 of 30 and 18 of 20).
