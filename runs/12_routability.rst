.. ----------------------------------------------------------------------------
.. 12_routability.rst : channels, via stacks, scan order and branch balance
.. ----------------------------------------------------------------------------

================================================================
Runs 16 to 19: global route overflow and hold cells at the cause
================================================================

1. Starting point
=================

Run 15 signed off, but its global route left 198 gcell edges over the
adjusted capacity before detailed routing, and its layout held 6,397 hold
cells. Each trial below changed one cause, ran the flow from the stage that
it touched through detailed routing on 8 threads (about two minutes), and was
judged at global route. Overflow is the router's own count of gcell edges over
the adjusted capacity; every such edge still had free tracks.

2. Causes found
===============

The congestion report of run 15 put the horizontal overflow in the band 3
channel next to the spine and the vertical overflow in the spine beside the
projection engine and in the 10 um column gaps. Three causes were read from
the layout, the report and the nets that it names.

* The three gaps of 237 um between the backs of the bands held logic. The
  placer filled them, and their nets reached the channels only over the
  macros or through the column gaps. A net of run 15 ran from (1433, 420) to
  (1435, 1334) um, across both top-view macros of band 3.
* Under each 10 um TopMetal1 strap the cell rails rose through via stacks as
  wide as the strap, one at every row. The vertical capacity of a spine gcell
  under a strap was 4 tracks against 18 beside it, so 40% of the core had
  almost no Metal2 and Metal4 tracks.
* The empty upper slot of band 4 east (the law table stands alone there)
  gathered 0.1 mm2 of sequencer and ring logic at the back of the band 3
  macros, whose nets then crossed them to the channel.

The hold cells had two causes. 2,422 of the 7,258 scan links joined flops
behind different clock gates, and 2,001 of them needed hold cells. The band
and gate branches of the tree also stood up to 0.1 ns apart, because the
smallest delay cell adds 0.14 ns, so the 1,569 output-buffer registers took a
hold cell each from the merge registers whenever their branch came later.

3. Trials
=========

The trials are listed below in the order in which they were made; each keeps
the changes of the ones before it.

==== ============================================= ========== ========== ========== ============
Run  Change                                        First GR   Final GR   GR slack   Routed slack
==== ============================================= ========== ========== ========== ============
15   (signed-off layout)                           147        198        -1.042     -2.904
16   backs of the bands 10 um apart, channels      134        121        +0.233     +0.129
     of 320 um
17   via stacks two cuts wide                      15         21         -0.036     +0.369
18   chains by clock gate, branch balance,         31         48         -0.137     +0.085
     no Metal4 reserve
19   empty slot of band 4 east blocked             9          0          +0.551     +0.423
==== ============================================= ========== ========== ========== ============

Slacks are the functional mode at the slow corner, in ns, on the estimate of
the global routes and on the extracted detailed routes before the ECO round.
The overflow of run 15 was taken from the report file, the later ones from the
router's own count. Run 18's overflow rose with the new branch balance and the
Metal4 change together, and lay in the two column gaps beside the band 3 east
macros. Taking the Metal4 reserve away alone did not lower it (34 edges with
the reserve, 48 without, in otherwise equal trials); it stays, since no cell
stands in the column gaps whose pins would need it.

The route stage had also counted overflow from the report file, which the
router rewrites with the markers of an earlier call when a later call ends
clean. Run 19's report still named 9 edges after a clean final route. The
stage now clears the markers before each call and counts them afterwards.

4. Hold cells
=============

Stitching each strip clock gate by clock gate left 43 crossings. The branch
balance now tries, at each band buffer and clock gate, another delay cell,
another master for a cell already there, or another size of the first
buffers, and keeps a move only if the branch's mean arrival comes closer to
one target 0.12 ns above the latest branch. In run 19 the branches ended 69 ps
apart (1.907 to 1.976 ns at the slow corner, nominal delays), because no
single move closed the step between two delay cells. A pair move (another
master for a cell and one more cell) was added after it and brought them
within 15 ps (1.963 to 1.978 ns) in run 20. The hold cells of the two runs
differ by one. The figures below compare run 15 with run 19.

=========================================== ============ ============
Figure                                      Run 15       Run 19
=========================================== ============ ============
Hold cells after the tree                   1,320        321
Hold cells in the final layout              6,397        810
Chain links between clock-gate branches     2,422        43
Placed cells in the final layout            44,518       37,948
Cell area without fill                      845,351 um2  777,080 um2
Wire length after the route stage           4.12 m       3.55 m
ECO rounds, rerouted nets                   3, 19,135    1, 4,691
=========================================== ============ ============

5. Left open
============

The ECO round's incremental global route left one gcell edge over the
adjusted capacity in the middle column gap at y = 1,274 um, beside a
TopMetal1 strap there, and detailed routing finished it without a violation.
Giving that route 200 passes in place of 50 left the edges as they were. The
remaining 810 hold cells sit mostly behind the input port buffers (201), on
register data inputs (151) and on chains of hold cells (155).
