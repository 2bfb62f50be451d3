.. ----------------------------------------------------------------------------
.. 27_status_after_ring_reset.rst : STATUS copy after a ring reset
.. ----------------------------------------------------------------------------

=====================================
STATUS copy after a ring reset alone
=====================================

1. Summary
==========

The interface specification said that after a ring reset alone a STATUS read
whose byte 1 arrives at the eighth clk_ring edge after the release, or later,
returns the copy again, and the lag rule of its section 6.2 read as if it held
from there. It does not. When the core's status changes inside the ring reset,
as at the end of a turnaround, the reads at the eighth to eleventh edge still
return the status from before the change. The design is left as it is, and the
specification now gives the edge from which the lag rule holds. No RTL, bench,
constraint or layout changed, and no run was made for this record.

2. Handshake through a ring reset
=================================

The status handshake was worked through a ring reset edge by edge from
``rtl/vvp_ring_core.sv`` and ``rtl/vvp_ring_node.sv``. Edge n is the n-th
rising edge of clk_ring after ``rst_ring_n`` rises, taken by the reset
synchronizer at edge 1 as in the RTL.

* The ring reset clears the node's acknowledge at once. The core then has its
  request raised, or drops it on the last acknowledge that it saw and raises it
  again with a new load within three clk_core edges. From then on the request
  stays raised through the reset with the held status fixed, and a change in
  the core, such as a turnaround that ends, does not reach the held status.
* The node's reset ends after edge 2. Its request and core-alive synchronizers
  give 1 after edge 4, the copy is forced to 0 until then, and at edge 5 the
  node accepts the held status and raises its acknowledge. A read takes the
  copy at the edge that samples byte 1, so reads from edge 6 return that held
  status.
* The core sees the acknowledge and drops its request before edge 6, the node
  sees the drop after edge 7 and lowers its acknowledge at edge 8, and the
  core sees that and loads its current status with a new request 17 to 25 ns
  after edge 8. The node accepts it at edge 11, so the renewed copy is
  returned by reads from edge 12.
* From edge 11 the handshake runs its normal loop of six clk_ring periods, in
  which a change reaches the copy at the third to ninth edge after it. A change
  made after the core's load near edge 8 is therefore held to the lag rule, and
  one made earlier is in every read from edge 12.

The first renewal can thus come no earlier than edge 11, and the reads at
edges 8 to 11 return a status that the core loaded before ``rst_ring_n`` rose.
The eighth edge still holds for the weaker statement that a read returns a copy
and not 0, which is what ``test=registers`` checks with a status that does not
change through the reset.

3. Correction
=============

The sentences were changed as listed below.

=============================== =============================================
Document                        Change
=============================== =============================================
Interface specification, 6.2    reads at edges 8 to 11 return the older copy,
                                earlier reads 0 or that copy, and the lag rule
                                holds from edge 12
Interface specification, 2      edge counts from a reset pin or across the
                                clocks are those of the RTL, and each
                                synchronizer can add one edge in the block
Block specification, 2.1        the copy's lag is taken from the interface
                                specification instead of being stated again
Integration notes, 7            software that polls STATUS after a ring reset
                                allows for the older copy
Review table, 8                 row Z1, and row I16 brought up to date
=============================== =============================================

The synchronizer sentence follows from the same reading. The RTL has no
metastability, so every edge count in the specification, the twelfth edge
included, is exact in simulation, while in the block the reset synchronizer
can take a release that falls within its recovery time one edge later, and
each synchronizer of the handshake can do the same with its input.

4. Not checked
==============

* No bench case changes the core's status inside a ring reset, so neither the
  twelfth-edge limit nor the older copy at edges 8 to 11 is checked by a test.
  The bench reads STATUS at the eighth edge with a status that stays the same.
* The edge-by-edge reading in section 2 was not repeated in a simulation for
  this record.
* The memory test's start rule rests on the copy's freshness flag, which the
  ring reset clears and only the second handshake after the release can set
  again, so the older copy cannot let a start through. This too is a reading
  of the RTL and no run.

5. Continuous integration
=========================

``.ci/run`` on a clean clone of commit 16911ab, with an empty home folder,
passed in 25 min 9 s, with eqcheck reporting the placed netlist EQUIVALENT to
the RTL.
