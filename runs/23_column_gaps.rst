.. ----------------------------------------------------------------------------
.. 23_column_gaps.rst : global-route overflow in the column gaps
.. ----------------------------------------------------------------------------

=========================================================
Runs 77 to 89: the column gaps and the lanes' placement
=========================================================

1. Summary
==========

The route stage of run 74 ended its repaired global route with 60 gcell edges
over the adjusted capacity (9 after the first global route). All were
vertical: 54 in the 10 um gap between the macro columns (x = 1,101.6 to
1,108.8 um, y = 1,310 to 1,519 um and 1,944 to 1,951 um) and 6 in the gap at
the east edge (x = 1,893.6 um, y = 720 to 900 um). The runs below found why
nets used the gaps, closed the gaps to vertical signals, and placed the lanes'
registers so that the detours that closing them causes stay off the lanes'
single-cycle paths. Runs 77 and 78 use release 1.0's netlist, the later runs
the netlist with the memory test (commit b2ebf9d and later). All ran at 3 or 7
threads in scratch folders or in ``build/flow``.

============================== ============= ============= ==============
Figure                         Run 74        Run 77        Run 87
============================== ============= ============= ==============
Netlist                        release 1.0   release 1.0   memory test
First global route overflow    9 edges       0             0
Repaired global route overflow 60 edges      0             0
Detailed route violations      0             0             0
ECO setup slack, func, slow    +0.660 ns     +0.388 ns     see record 24
============================== ============= ============= ==============

2. Nets in the gaps
===================

The congestion report of run 74 names 84 nets on the overflowed edges. Their
pins, read from the final database, show the cause: the placer spread the
lanes' stepping logic and part of the engine over the east channels of other
bands. Lane 0's ``index_position[11]`` register stood at (1,396, 1,194) um in
band 3's east channel, with a load at (1,074, 1,796) um in band 2. Lane 3's
depth registers stood in band 4's east channel (y = 450 to 510 um) with loads
in band 3 (y = 950 to 1,020 um), and they took the east-edge gap. The law
table's read data went north the same way to staging registers that had
followed the lanes. A clock net of the tree (``clknet_1_0_0__00966_``) crossed
as well, since its loads stood in the east channels of bands 2, 3 and 4. With
the gaps the shortest way between two east channels, the router took them
before the spine.

3. Trials
=========

Run 77 closed the gaps on Metal2 and Metal4 beside every macro, which leaves
the spine and TopMetal1 over the macros for routes between bands. Overflow
fell to 0 at both global routes, and detailed routing stayed clean. The ECO
stage ended at +0.388 ns against +0.660 ns: routes between the east channels
of two bands now ran through the spine, and lane 0's position adder, split
between bands 3 and 4, lost 0.27 ns on that detour.

Runs 78, 80, 83 and 84 tried to keep each lane's logic in its band with
placement regions, in turn for the lanes' registers (78, release 1.0's
netlist), for the stepping registers in the lane's channel (80), for the
registers and every cell whose outputs reach one lane alone (83), and for the
stepping logic in a 240 by 100 um box (84). The global placer keeps every cell
that is not in a region out of it, so each region pushed the cells around it
away: the read registers' input multiplexers in runs 78 and 80 (placement
slack -4.84 and -4.94 ns), the compare cells of the memory test in run 83
(-4.60 ns), and the clock buffers in run 84, where the band 1 branch spread
over 1.06 ns. None was carried further.

Run 79, the memory test netlist with the gaps closed and free placement,
ended the ECO stage at +0.118 ns with eight macro leads off their aim. Lane
1's 24-bit position adder started in band 4's east channel and ended in band
2's, and the carry went 1,200 um through a chain of inv_16 cells. Its gated
stepping registers, which set the slab address, arrived 0.26 ns before the
lane's register rows. Run 81 left the memory test controller's hold register
out of the lead registers (it gates every macro's ``A_MEN`` from the spine)
and ended at -0.032 ns with the same spread.

Run 82 widened the gap between the columns to 20 um, with a spine of 297.6
um, and closed only the east-edge gap. The wider gap drew more routes, and
the repaired global route overflowed on 180 edges, so the route stage
stopped.

Run 85 fixed each lane's 178 registers on a grid in the middle of its slab's
channel through global placement and released them for legalization. Their
logic followed them, the lanes' clock groups came within 0.06 ns, and every
macro's lead spread fell under 0.06 ns. Sign-off's slack check passed at
+0.363 ns setup and +0.093 ns hold, but two faults remained: one 4 mm wire
through the spine at 800 fF (electrical), and the ring node's new status
clock gate, which the tree stage had left without a tree (clocks, 1,085 ps
of slew on 55 sinks). Run 86 kept the anchors and opened the gap between the
columns again: 33 edges overflowed, so the lanes alone do not account for the
traffic.

Run 87 added trees behind the gates of clk_ring, at most eight gates on a
branch buffer, the spare cells, and repeaters on wires over 800 um in the
route and ECO stages. Slack and clocks passed (+0.340 ns, +0.114 ns), but 11
pins stayed over the slew limit and two over the load limit, all on 2 to 4 mm
routes between bands, because each ECO round routed its new buffers the long
way again. Run 88 upsized those drivers inside the full rounds and ended at
-0.136 ns, since the rounds' other repairs moved. Run 89 keeps run 87's three
rounds and adds rounds that only give the drivers of nets over a limit their
largest size: 11 drivers, 22 nets rerouted, no limit miss, +0.293 ns setup
and +0.099 ns hold at the ECO stage. It is the layout of release 1.1 (commit
364a69e, ``final.def`` MD5 1e7f2171), and its sign-off is in record 24.

The vertical route usage of run 89's repaired global route is shown below
(``make congestion-map``, from the route stage's guides).

.. image:: congestion.png
   :width: 300

The same map of run 74's layout, before the change, is drawn from the guides
of a global route of its clock-tree database with the route stage's settings
(the router's ``write_guides`` after ``global_route``, then
``scripts/congestion_map.py``). The gap between the columns and the east-edge
gap show as thin lines through the macro field.

.. image:: congestion_run74.png
   :width: 300
