.. ---------------------------------------------------------------------------
.. integration.rst : placing vvp in the chip
.. ---------------------------------------------------------------------------

=====================================
Polka-VVP volumetric view projector
=====================================

Integration notes
=================

1. Design
---------

The block `vvp` is one flat hard macro on IHP SG13G2, with 15 SRAM macros
inside it. It takes the beamformer stream and drives the frame DMA stream on
its west edge at 120 MHz (``clk_core``), takes the register ring and the test
ports on its north edge at 25 MHz (``clk_ring``), and draws its supply only
from ten TopMetal2 pins on its east edge. What the ports do is specified in
the Interface specification, and the floorplan, clocking and grid are
described in the Block specification.

Release 1.3's layout is run 106, and its whole sign-off and own checks are run
108 (run record "Release 1.3: clear order and the turnaround check"), which
ended ``SIGNOFF PASS``. Figures marked run 106 or 108 come from that layout.
Figures marked run 98 or 99 come from release 1.2's layout, run 89 or 90 from
release 1.1's and run 74 from release 1.0's, and were not measured again where
the text keeps that mark.
A few older ones are marked run 28. Every figure must be read again after a new
layout.

2. Hand-off views
-----------------

2.1 Files
~~~~~~~~~

``make views LAYOUT_RUN=N`` writes the views into ``build/flow/views/``
beside the final database of the layout, and ``make signoff`` adds the grid
reports in ``build/flow/views/reports/``. The abstract, the timing models and
the constraints are also committed in the repository (section 2.7), and the
west pin order is kept there too. The files are listed below with the step
that writes each.

============================== ============================================= ================== ==============
File                           Content                                       Written by         Corner
============================== ============================================= ================== ==============
vvp.gds                        layout, the final DEF merged with the kit's   flow/gds.py, then  none
                               cell and SRAM layouts                         copied
vvp.lef                        abstract of the final database                flow/views.tcl     none
vvp.v                          netlist without supplies (section 2.6)        flow/views.tcl     none
vvp_pg.v                       netlist with VDD and VSS (section 2.6)        flow/views.tcl     none
vvp_func.sdc, vvp_shift.sdc,   constraints of each mode as read with the     flow/views.tcl     none
vvp_capture.sdc                final database, written back out
vvp_func_slow.lib              functional timing model, 1.08 V, 125 C        flow/views.tcl     slow
vvp_func_typ.lib               functional timing model, 1.20 V, 25 C         flow/views.tcl     typical
vvp_func_fast.lib              functional timing model, 1.32 V, -40 C (SRAM  flow/views.tcl     fast
                               at -55 C)
vvp_shift_slow.lib (typ, fast) shift-mode timing model (section 2.4)         flow/views.tcl     one each
vvp_capture_slow.lib (typ,     capture-mode timing model (section 2.4)       flow/views.tcl     one each
fast)
vvp_slow.spef (typ, fast)      parasitics of the final database, one file a  flow/extract.tcl,  one each
                               corner (section 2.2)                          flow/views.tcl
sdc/vvp.sdc, sdc/func.sdc,     inputs of the timing models (section 2.2)     make views         none
sdc/shift.sdc, sdc/capture.sdc
vvp_model_check.rpt            each model against the netlist's timing       scripts/           one each
                               (section 2.5)                                 model_check.tcl
vvp_spare_cells.tsv            every spare cell with cluster, kind, master,  flow/eco.tcl, then none
                               location and orientation (section 9.2)        copied
manifest.tsv                   list of the views                             scripts/           none
                                                                             view_manifest.py
reports/                       static drop and current at peak load          scripts/ir_em.tcl, typical, slow
                               (section 2.3)                                 copied
doc/west_pin_order.txt         west pins from north to south with their      pin stage          none
                               heights
============================== ============================================= ================== ==============

``manifest.tsv`` lists every file in ``build/flow/views/`` with its size,
MD5 sum and the step that wrote it, and names the run of the layout
(``LAYOUT_RUN``), the commit of the checkout, the MD5 sums of the final
database and of the GDS, and the verdict of the model check. ``make views``
writes it after the check. Grid reports that ``make signoff`` copies later
are listed once ``make views`` runs again.

2.2 How the views are made
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every view is made from the final database of the ECO stage, the same layout
whose DEF and GDS the sign-off reads. ``make views`` must therefore run on the
layout that passed ``make signoff``, so that views, reports and pin order
describe one layout. With the three modes it took 5 min 56 s on three threads
on run 74's layout, 73 s for the views and the rest for the model check of
section 2.5.

The layout is extracted once by OpenROAD's extractor (``flow/extract.tcl``),
with the kit's pattern rules and the cut resistances of the technology LEF,
which is the extraction the sign-off makes. Each corner's SPEF is that
extraction with its wire capacitance scaled in the ``*C_UNIT`` line, by 1.12
at the slow corner, 1 at the typical and 0.88 at the fast one. These are the
sign-off's maximum, nominal and minimum RC scales, as the ``*C_UNIT`` lines of
its own SPEF files show. ``make views`` stops when a sign-off SPEF at hand
(``SIGNOFF_SPEF``) has another scale. Resistance is not scaled.

The views' SPEF files of run 74 were compared with the sign-off's. The slow
and fast files are equal apart from the date line, and the typical file
differs only in writing its scale as ``1.0`` where the sign-off writes ``1``.
The wire capacitance of both is given below.

======== ======= ============= ===============
Corner   Scale   Views' SPEF   Sign-off's SPEF
======== ======= ============= ===============
slow     1.12    580.66 pF     580.66 pF
typical  1       518.45 pF     518.45 pF
fast     0.88    456.23 pF     456.23 pF
======== ======= ============= ===============

The models are therefore timed on the sign-off's parasitics.

Each timing model is written in a session of its own that loads only its
corner's cell and SRAM libraries and one mode's constraints. With several
corners loaded, the fast model would take the slow corner's clock-to-output
times. The session reads the constraints, then the corner's SPEF, and writes
the model.

The models are timed from a copy of the constraints without
``set_driving_cell``. Otherwise the model would fold the assumed input
driver, clock ports included, into each arc, while the top brings its actual
drivers. The model leaves out path exceptions given with ``-to`` or
``-through``, so it can be tighter than the block's constraints. It carries
the clock insertion of ``clk_core`` and ``clk_ring`` as minimum and maximum
clock-tree paths on the clock pins (section 5). The setup and hold values
already contain the constraints' derates of 5%, while the clock-to-output arcs
are not derated and carry an early and a late delay, so the top's own derates
apply to them. The copies in ``sdc/`` call the sign-off command's
clock-arrival procedures and are not meant for the top.

``vvp_func.sdc``, ``vvp_shift.sdc`` and ``vvp_capture.sdc`` hold one mode
each, with ``test_mode`` and ``scan_en`` at the levels of section 2.4. Their port
delays refer to the clock pin of one register for each clock, the one nearest
the mean arrival, so they serve to time the block netlist with its SPEF.

The abstract obstructs all layers from Metal1 to TopMetal2 over the whole
outline, so the top routes nothing across the block. Its pins carry the
antenna data of the block's side of each net (gate area and partial metal
areas).

2.3 Grid reports
~~~~~~~~~~~~~~~~

The project's own grid check computes static drop and electromigration at 1.25
times the peak power that the sign-off measured on the sustained workload, at
the typical and slow corners. ``make signoff`` runs it and then copies its
reports into ``views/reports/``, as listed below. The reports of run 74 were
copied with ``make views-reports`` after the own checks, and the figures of
section 4 come from them.

======================= ==============================================================
File                    Content
======================= ==============================================================
ir_em.rpt               summary: database, activity, limits, pins found, worst drop
                        and worst current density of each layer and cut, per corner
                        and net
CORNER_NET.vsrc         the five pins of the net used as ideal sources
CORNER_NET.voltage.csv  voltage at each supply pin of each cell and macro
CORNER_NET.em.csv       current in each resistor of the grid
======================= ==============================================================

CORNER is ``typ`` or ``slow`` and NET is ``VDD`` or ``VSS``. The copy empties
the folder first and is refused, failing ``make signoff``, when the report
names another database, is older than the final database, rests on the power
estimate, stopped before its end or has no verdict. ``make views`` deletes
reports older than the final database.

2.4 Modes at the top
~~~~~~~~~~~~~~~~~~~~

The chip times the block with the model of the mode that the top is in, as
listed below. Each model holds ``test_mode`` and ``scan_en`` constant, so
neither port has an arc in any model, and the top must hold both at the
block's pins at the values given for its mode.

================== ======================= ================================ =========== =========
Top-level mode     Model                   Clocks at the block              test_mode   scan_en
================== ======================= ================================ =========== =========
functional         vvp_func_CORNER.lib     clk_core 120 MHz, clk_ring       0           0
                                           25 MHz
scan shift         vvp_shift_CORNER.lib    both at 20 MHz or less           1           1
scan capture       vvp_capture_CORNER.lib  one of the two at 20 MHz or      1           0
                                           less, the other held (section 8)
================== ======================= ================================ =========== =========

In the shift model ``scan_out`` has clock-to-output arcs on the clock of its
chain (section 8). In the functional and capture models ``scan_out`` has no
arc, because ``scan_en`` at 0 holds it low. In the shift and capture models
the resets reach every register's reset pin directly, since ``test_mode``
bypasses the synchronizers, so their setup grows from 0.23 ns to 3.36 ns at
the slow corner (run 74, model check). The streams, the ring and ``scan_in``
have the same arcs in all three models. No model covers a change of
``scan_en``, which the tester makes with the clocks stopped (section 8.2).

2.5 Model check
~~~~~~~~~~~~~~~

``make views`` compares each model with the block netlist that OpenSTA times
from the same SPEF, libraries and constraints (``make check-views``), and
fails when an arc differs by more than the tolerance or exists on one side
only. Both sides are timed alike. Each input is timed alone, with a zero
input delay on the clock that captures it, and each output against the clock
that launches it, at zero input and clock slew and with the constraints' load
of 20 fF. An input's setup is its data arrival less the capturing clock's
latency plus the check, and its hold is the latency less the arrival plus
the check, the worst over its endpoints. An output's clock-to-output is its
latest and earliest arrival after the clock edge at the port. The model is
timed in a wrapper with the constraints' derates, as the top will time it.
Each port group, the worst value of each side and the largest difference are
written to ``vvp_model_check.rpt``.

The tolerance is 20 ps on every arc, 0.24% of the ``clk_core`` period. A
correct model differs from the netlist only by the delay calculation of the
two timers on the same SPEF, at most 10.1 ps on run 106's layout, so the
tolerance is more than twice that. A model written from another corner's
libraries or from the unscaled extraction is off by far more. The slow
functional model given as the fast one is kept as a case in ``tests/cases/``,
and the check fails on it with every arc off. In run 74's views the slow
model's latest DMA clock-to-output is 3.48 ns, where the netlist gives 1.40
ns at the fast corner. The results of ``make views`` on run 106's layout are
given below.

======== ======= ====== ======================== =============================
Corner   Mode    Arcs   Largest difference       Where
======== ======= ====== ======================== =============================
slow     func    562    10.1 ps                  hold of a ring input
slow     shift   594    10.1 ps                  hold of a ring input
slow     capture 562    10.1 ps                  hold of a ring input
typical  func    562    5.7 ps                   hold of a ring input
typical  shift   594    5.7 ps                   hold of a ring input
typical  capture 562    5.7 ps                   hold of a ring input
fast     func    562    2.9 ps                   hold of a beamformer input
fast     shift   594    2.9 ps                   hold of a beamformer input
fast     capture 562    2.9 ps                   hold of a beamformer input
======== ======= ====== ======================== =============================

Because the views' SPEF is the sign-off's extraction, a model that passes
the check also agrees with the netlist timed from the sign-off's parasitics.
The check compares values at zero slew and at the constraints' load only, and
does not compare the clock-tree paths, pulse width and period limits or pin
capacitances of the models.

2.6 Netlists
~~~~~~~~~~~~

``vvp.v`` is the logical netlist, without supply ports, for timing,
simulation and equivalence at the top. ``vvp_pg.v`` adds ``VDD`` and ``VSS``
as ports and connects the supply pins of every instance to them, the SRAMs'
``VDD!``, ``VDDARRAY!`` and ``VSS!`` included, for the chip's LVS. Both
contain the fill cells.

2.7 Committed views
~~~~~~~~~~~~~~~~~~~

The abstract, the nine timing models and the constraints of the three modes
are committed in the repository's ``views/`` folder, so that a commit names
the views of its layout. They are the files that ``make views`` writes into
``build/flow/views/``, in the same form. ``scripts/view_header.py`` gives each
a header that names the file, ``make views`` and the scripts that wrote it,
in place of the writer's banner, and takes out the Liberty comments. The
files therefore hold no date, version or tool name, and ``make views``
fails on a view that still names a tool of the flow. Two builds of the views
from one layout give the same bytes. The GDS, both netlists, the SPEF files,
the model check report and the manifest stay in ``build/`` and are not
committed, and the manifest identifies the GDS by its MD5 sum.

The sign-off compares each committed view with the one built from the layout
in ``build/flow`` (``[[rebuilt]]`` in ``signoff/vvp.toml``, Liberty figures
within 1% or 0.5 ps), so a layout whose views differ from the committed ones
fails ``make signoff`` and ``make release``. Both targets build the views
first. After a new layout the views are committed again as follows.

::

    make views LAYOUT_RUN=N            # views, model check and manifest
    make views-commit                  # copies the 13 files into views/
    git add views

3. Outline and pins
-------------------

3.1 Outline
~~~~~~~~~~~

The outline was fixed at RTL freeze (Block specification, section 7.1), and
the origin is the south-west corner. The core stands one site (0.48 um) inside
the west and east edges and one row (3.78 um) inside the south and north
edges, so the cells of the outer rows, their wells and the via stacks on their
rails end inside the outline. The outline, the core and the extent of run 74's
GDS over all its layers are given below.

================================= ==========================================
Item                              Value
================================= ==========================================
Width, north and south edges      1,906.56 um
Height, west and east edges       2,861.46 um
Area                              5,455,545 um2
Core, 755 rows                    (0.48, 3.78) to (1,906.08, 2,857.68) um
GDS extent, run 74                (0, 0) to (1,906.56, 2,861.46) um
================================= ==========================================

The GDS extent equals the outline, and no shape of any layer lies outside it.
Some shapes end on the outline: the Metal1 rails and the TopMetal2 straps on
the west and east edges, the TopMetal1 straps on the south and north edges,
and the signal pins on Metal3 (west) and Metal4 (north). The top must keep
the kit's spacing rules to these shapes across the outline.

3.2 Pins
~~~~~~~~

Every signal pin is a 0.6 um square at the edge. The pins of each edge are
listed below, from run 74's DEF.

====== ====== ========= ========= ================================================
Edge   Pins   Layer     Pitch     Content
====== ====== ========= ========= ================================================
west   140    Metal3    6.30 um   both streams, ``clk_core``, ``rst_core_n``,
                                  centres from y = 1,869.00 to 993.30 um
north  38     Metal4    4.80 um   ring, ``clk_ring``, ``rst_ring_n``, test and
                                  scan ports, centres from x = 19.2 to 196.8 um
east   10     TopMetal2 varies    supply only (section 4.1)
south  none
====== ====== ========= ========= ================================================

The west edge holds, from north to south, the beamformer stream
(``s_axis_tdata[63]`` first, ``s_axis_tready`` last), ``clk_core`` at
y = 1,434.30 um and ``rst_core_n``, then the DMA stream
(``m_axis_tready`` first, ``m_axis_tdata[63]`` last). The order follows the
pins of the beamformer and the DMA, and the height of each pin is in the west
pin order file. The north edge holds, from west to east, ``ring_in_valid``,
``ring_in_data[0]`` to ``[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to
``[7]``, ``clk_ring``, ``rst_ring_n``, ``test_mode``, ``scan_en``,
``scan_in[0]`` to ``[7]`` and ``scan_out[0]`` to ``[7]``, all above the logic
spine.

4. Supply
---------

4.1 Pins and current
~~~~~~~~~~~~~~~~~~~~

The block is fed through five VDD and five VSS pins on TopMetal2 at the east
edge and through nothing else. Each pin is a square of 30 um, from x =
1,876.56 um to the edge, on the end of one of the grid's TopMetal2 straps.
The pins and the current that each carried in run 74's grid analysis at 1.25
times peak power at the slow corner are listed below. The currents were summed
from the slow-corner current reports over the resistors that cross each pin's
outline, and each net's five carry its 84.8 mA.

===== ============================= ==========
Net   Pin, y from south edge        Current
===== ============================= ==========
VSS   243.78 to 273.78 um           15.6 mA
VDD   303.78 to 333.78 um           15.0 mA
VDD   783.78 to 813.78 um           16.7 mA
VSS   843.78 to 873.78 um           17.6 mA
VDD   1,383.78 to 1,413.78 um       18.9 mA
VSS   1,443.78 to 1,473.78 um       18.8 mA
VDD   1,983.78 to 2,013.78 um       18.1 mA
VSS   2,043.78 to 2,073.78 um       17.2 mA
VSS   2,523.78 to 2,553.78 um       15.6 mA
VDD   2,583.78 to 2,613.78 um       16.2 mA
===== ============================= ==========

The analysis holds the five pins of each net at one ideal voltage. The top
must bring a TopMetal2 connection as wide as the pin onto each of the ten
pins from the east, and size its trunk for these currents. The drop from the
chip supply to any pin, including the difference between the pins of one
net, must stay within the top's share of section 4.3.

All 24 TopMetal2 straps of each net run the full width of the block and end on
both the west and the east edge, and only ten of these ends are pins. A
TopMetal2 shape of the top must therefore touch neither edge, except where it
lands on a pin of its net, and must keep the kit's wide-metal spacing rule
(TM2.bR) to the straps and pins. The block checks that rule only between
shapes of the block.

4.2 Layers
~~~~~~~~~~

Signals are routed on Metal1 to Metal5 and TopMetal1, and TopMetal2 carries
supply only. The sign-off found no signal wire above TopMetal1 in run 74. The
use of each layer is given below, with the cover from run 74's grid stage.

=========== ===================================================================
Layer       Use
=========== ===================================================================
Metal1      signals, cell rails of 0.44 um on each row
Metal2-4    signals, via stacks two cuts wide from the rails, and the SRAMs'
            supply pins on Metal4
Metal5      signals, supply straps of 4 um on a 20 um pitch over each SRAM
TopMetal1   signals, supply straps of 10 um on a 50 um pitch, north to south
            (39.9% of the die)
TopMetal2   supply only, straps of 30 um on a 120 um pitch for each net, east
            to west (50.3% of the die), and the ten pins
=========== ===================================================================

4.3 Drop share
~~~~~~~~~~~~~~

The limit is a static drop of 2% per rail at 1.25 times peak power, 21.6 mV
at 1.08 V. Because the drops of the chip's grid and of the block's grid add,
the limit is divided between the two levels. The block's grid was sized against
a budget of 21 mV (Block specification, section 8.2), which would leave the
top almost nothing, but it measures far less. The block therefore claims 8 mV,
release 1.2's worst measured drop rounded up to the next millivolt, which
covers release 1.3's, and leaves the rest to the top, as below.

============================================== ================
Item                                           Drop per rail
============================================== ================
limit at 1.25 x peak, 1.08 V                   21.6 mV (2%)
block, measured, slow, VDD (run 108)           6.50 mV (0.60%)
block, measured, slow, VSS (run 108)           6.29 mV (0.58%)
block share                                    8 mV (0.74%)
top share, chip supply to the block's pins     13.6 mV (1.26%)
============================================== ================

The sign-off measured power at the typical corner in three windows in run
108: 74.8 mW in the turnaround, 46.7 mW in acquisition and 145.1 mW while the
memory test runs. The grid analysis takes the heaviest window, the memory
test, as the peak, so at 1.25 times it works with 181.4 mW, or 151.2 mA a rail
at 1.20 V. The slow corner uses the typical corner's power at the lower
voltage. The sign-off analysis at the measured power gave 3.03 mV (0.25%) on
VSS in the memory test's window and 2.95 mV (0.25%) in the turnaround, at the
typical corner. The pin currents of section 4.1 are run 74's at 91.6 mW and
scale with the power; run 108's stand in the grid reports of the views.

4.4 Electromigration
~~~~~~~~~~~~~~~~~~~~

At the same current the highest share of the technology's DC limit was found
on a Metal1 rail, 0.144 mA/um against 0.70 mA/um at 70% of the limit (slow,
run 108). The TopMetal2 straps reach 1.122 mA/um against 11.2 mA/um and a
TopVia2 cut 0.227 mA against 7 mA (typical, run 108). Electromigration in the top's connections
to the pins is for the top to check with the currents of section 4.1.

5. Clocks
---------

5.1 Insertion delay
~~~~~~~~~~~~~~~~~~~

The block divides no clock, so each port is timed on ``clk_core`` or
``clk_ring`` as it arrives at the pin. Each clock pin drives one buffer at
the root of the block's tree, an ``sg13g2_buf_16`` on each clock in run 74's
netlist. The mean arrival at the block's registers, from the clock pin and
midway between early and late, is given below with the largest offset of a
port register from that mean (run 74, sign-off, extracted parasitics).

=========== ======== ============= ===========================
Clock       Corner   Mean arrival  Port register offset
=========== ======== ============= ===========================
clk_core    slow     1.946 ns      0.160 ns
clk_core    typical  1.242 ns      0.092 ns
clk_core    fast     0.842 ns      0.071 ns
clk_ring    slow     1.126 ns      0.009 ns
clk_ring    typical  0.751 ns      0.005 ns
clk_ring    fast     0.537 ns      0.004 ns
=========== ======== ============= ===========================

5.2 Balancing at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of section 6 count from the mean arrival at the block's
registers. The top's clock tree must therefore treat each clock pin of the
block as a sink with that insertion delay, and bring the block's registers
into balance with the top's registers that exchange data with them. Balance
at the slow corner and check hold at the fast one, where the block's
insertion is less than half of its slow value. A top tree whose delay scales
differently between corners leaves an offset at the boundary that changes
with the corner.

The block treats ``clk_ring`` as asynchronous to ``clk_core`` and
synchronizes all crossings. Where the top derives ``clk_ring`` from a
divider, the ring ports must be constrained on that divided clock at the
boundary, as they are in the block.

6. Port budgets
---------------

The constraints assume the delays below outside the block, counted from the
mean clock arrival at its registers. Minimum delays are 0 on all ports. The
resets and test ports take 40% of their clock period in every mode. In shift
and capture mode both clocks run at 20 MHz, and the streams and the ring keep
their functional budgets.

================================================== ========= ============ ===================
Ports                                              Clock     Func, max    Shift, capture, max
================================================== ========= ============ ===================
``s_axis_*`` inputs, ``s_axis_tready`` output      clk_core  3.75 ns      3.75 ns
``m_axis_*`` outputs, ``m_axis_tready`` input      clk_core  3.3 ns       3.3 ns
``ring_in_*`` inputs, ``ring_out_*`` outputs       clk_ring  20 ns        20 ns
``rst_core_n``, ``test_mode``, ``scan_en``         clk_core  3.333 ns     20 ns
``scan_in[6:0]``, ``scan_out[6:0]``                clk_core  3.333 ns     20 ns
``rst_ring_n``, ``scan_in[7]``, ``scan_out[7]``    clk_ring  16 ns        20 ns
================================================== ========= ============ ===================

The constraints also assume an ``sg13g2_buf_4`` driving each input and a
load of 20 fF on each output. Each stream port is registered next to its pin.
Setup uncertainty is 250 ps, hold uncertainty 50 ps, and on-chip variation is
5% early and late.

7. Resets
---------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its domain, so the top need not release it on a clock
edge. The constraints bound each reset input by one period of its clock from
the pin to the reset pins (8.333 ns and 40 ns) and check no removal from it.

The top must hold each reset low for at least 160 ns with both clocks running
(Interface specification, section 7.3). Both clocks must also run whenever
either reset is asserted or released (Interface specification, section 2).
What the chip must do after a core reset, such as reloading the law table
and dropping a partial DMA packet, is given in section 7.1 of the Interface
specification. A ring reset alone keeps the law table and the end view, but its
replay writes ORIGIN 0, which clears the top-view slots that this brings into the
window, and writing the old ORIGIN back clears the slots of the old window again
(Interface specification, section 7.2). For a few clk_ring cycles after the
release, STATUS can return a status that the core loaded before it (Interface
specification, section 6.2), and software that polls STATUS after a ring reset
must allow for that delay.

8. Scan and test
----------------

8.1 Chains
~~~~~~~~~~

``test_mode`` and ``scan_en`` must both be 0 in functional mode. ``scan_en``
opens the clock gates and selects the scan input of each scan flop, and it
reaches them through a buffer tree. ``test_mode`` bypasses the reset
synchronizers, so the tester drives the resets directly. ``scan_out`` is 0
while ``scan_en`` is low.

The eight chains are listed below with their lengths in run 74. Chain i runs
from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes clocks.

======== ========= ==========
Chain    Clock     Flops
======== ========= ==========
0 to 5   clk_core  1,002 each
6        clk_core  1,003
7        clk_ring  251
======== ========= ==========

A full load at 20 MHz therefore takes 1,003 x 50 ns = 50.15 us. The order of
the flops in each chain is written by the scan stage into ``scan_chains.txt``
beside the final database and is not among the views. The SRAMs are in no
chain.

8.2 Test protocol
~~~~~~~~~~~~~~~~~

A scan test alternates the shift and capture modes of section 2.4. The chip's
test program must apply every pattern in the steps below, since the
constraints time only these.

1. ``test_mode`` is 1 for the whole test. The tester holds ``rst_core_n`` and
   ``rst_ring_n`` high (inactive) in shift and in capture.
2. Shift: ``scan_en`` is 1, and both clocks run at 20 MHz or less until the
   chains are loaded.
3. Both clocks are stopped low, and ``scan_en`` goes to 0.
4. Capture: exactly one of ``clk_core`` and ``clk_ring`` gives one pulse, at
   least 50 ns after the last shift edge, and the other clock stays low. The
   next pattern may capture on the other clock.
5. Both clocks are stopped low, and ``scan_en`` returns to 1. The next shift
   unloads the captured values while it loads the next pattern.

Only one domain captures in a pattern because the constraints bound the
crossings between ``clk_core`` and ``clk_ring`` to one ``clk_core`` period
with no hold check, in capture as in the functional mode. With both clocks
pulsed in one capture, a crossing could be launched and captured at edges
that no mode times. The resets must stay inactive, because ``test_mode``
connects each reset input straight to the reset pins of its domain, and no
removal is checked from either input. ``scan_en`` changes only while both clocks are stopped,
since no mode times that change either.

The sign-off timed the capture mode on run 74's layout at all three corners
with the slack below. The figures equal those of shift mode, because the
timer keeps the data and the scan input checks of every scan flop in both
modes. The two modes differ only in ``scan_out`` and in the clock gates'
test enable, and neither is on a worst path.

=========== =============== =============== ============================================
Corner      Setup slack     Hold slack      Worst hold path
=========== =============== =============== ============================================
slow        +22.315 ns      +0.250 ns       ring core transfer data to the law table's
                                            A_DIN
typical     +25.352 ns      +0.184 ns       top-view write enable to its macro
fast        +26.958 ns      +0.122 ns       window slot flag to a neighbour's scan input
=========== =============== =============== ============================================

9. Memory test, spare cells and delay pins
------------------------------------------

9.1 Memory test
~~~~~~~~~~~~~~~

The block tests its fifteen SRAMs itself with a March C- test at the core
clock, started and read over the register ring (Interface specification,
section 6.5). The chip's test program runs it in the functional mode, with
``test_mode`` and ``scan_en`` at 0 and both clocks running, as follows.

1. Release both resets and wait until STATUS shows the core ready.
2. Leave run clear in CONTROL. Any scan, turnaround, dump or clear must have
   ended, so STATUS [34] to [38] read 0.
3. At least 16 clk_ring cycles after the last write, write MEMTEST with bit 0
   set. The response byte must show bit 0 (taken). A write marked not taken
   started nothing and may be sent again.
4. Wait about 17,960 clk_core cycles (150 us). The test ends with a core reset
   of its own, so STATUS reads 0 for a while, then shows [32] and [39] set.
5. Read STATUS. Bits [54:40] give one fail bit for each macro (bit 40 + m for
   macro m, numbered as in the Interface specification, section 6.5). All zero
   is a pass.
6. Load the law table again and set run. The test has overwritten every macro,
   marked the law table invalid and cleared the fourteen 512x64 macros.

A test with MEMTEST bit 1 set and a macro number in bits [7:4] inverts that
macro's expected data, so a good block must report exactly that macro as
failing. Running it once for each macro shows every fail path working. The
test holds ``s_axis_tready`` low and refuses ring writes while it runs, and a
core reset ends it and clears its result.

The macros' BIST pins are driven by the test's bus in every wrapper, and
``A_BIST_CLK`` is the same net as ``A_CLK`` (block specification, section
2.1). ``A_DLY`` is tied high, as the macro's datasheet asks. In scan test the
BIST enables are scan flops like the rest, so the macros may be written while
the chains shift. Nothing in the block relies on the macros' contents across a
scan test, and the memory test or a core reset must follow it.

9.2 Spare cells
~~~~~~~~~~~~~~~

The layout holds 16 clusters of spare cells for metal-only changes, 208 cells
in all (block specification, section 7.4). Each cluster has two NAND2, two
NOR2, two inverters, a multiplexer, an and-or-invert, a buffer and a scan
flop with reset, with every input on one of its own three TIELO cells and
every output open. The flop's clock is on clk_core through a leaf of the
tree, and its reset is held active by the tie. ``vvp_spare_cells.tsv`` in the
views lists every spare with its cluster, kind, master, location and
orientation. Every cell of the function lies within 550 um of a whole cluster
(528.3 um at most in run 106). A change through a spare must be followed by
the block's sign-off, because the equivalence check compares the netlist
with the RTL.

10. Checks left to the top
--------------------------

The block's sign-off leaves the checks below to the chip.

* Metal density and fill. The block's DRC did not check density, and its GDS
  holds fill cells in the rows but no fill shapes on any layer. The block's
  densities are given in the table below.
* DRC and LVS inside the SRAMs, which the block's checks treated as black
  boxes.
* Antennas at the block edge. The block's check (no violation in run 74) saw
  only the block's wires, so the top's wire on each signal pin must be checked
  with the antenna data of the abstract or on the merged layout.
* TopMetal2 spacing to the block's straps and pins, and spacing on every
  layer to the block's shapes that end on the outline (section 3.1).
* The top's share of the drop (section 4.3), the equal voltage of the five
  pins of each net, and electromigration in the connections to them. Dynamic
  drop was not analyzed in the block, and the block contains no decap cells.
* Timing at the boundary with the real drivers, loads, slews and clock
  balance, at the slow and fast corners and in every mode. The models were
  checked at zero slew and at 20 fF only (section 2.5).
* LVS of the chip with the block's supply connected through its pins, with
  ``vvp_pg.v`` (section 2.6).

On run 106's GDS the same deck (22 minutes on one thread) gave global
densities of 31.0% on Activ, 27.4% on Metal1, 18.6% on Metal2, 22.8% on
Metal3, 22.4% on Metal4, 20.4% on Metal5, 45.8% on TopMetal1 and 50.3% on
TopMetal2, with 68 markers of the 800 um window rules on Activ and Metal1 to
Metal5. The kit's density deck was run on
run 74's GDS (``run_drc.py --density_only``, 16 minutes on five threads). The global density of each layer over the
outline is given below. Activ and Metal1 to Metal5 are under the kit's
minimum, and several 800 um windows are under 25% on Activ and Metal1 to
Metal5. The lowest window, at the south-east corner, holds the law table and
the empty east slot of band 4, which the floorplan keeps free of cells, so
most of it can take fill on every layer. No part of the block carries a
no-fill marker, so the chip's fill step may fill it wherever the kit's spacing
allows. The timing effect of that fill was not analyzed in the block.

=========== ========== ================ ==================================
Layer       Density    Kit's bounds     Windows under 25% (lowest)
=========== ========== ================ ==================================
Activ       30.85%     35% to 55%       3 (18.7%)
GatPoly     23.69%     15% or more      none
Metal1      26.65%     35% to 60%       6 (19.6%)
Metal2      18.00%     35% to 60%       25 (8.9%)
Metal3      21.24%     35% to 60%       12 (10.3%)
Metal4      21.60%     35% to 60%       11 (9.8%)
Metal5      17.86%     35% to 60%       25 (8.4%)
TopMetal1   44.76%     25% to 70%       none
TopMetal2   50.32%     25% to 70%       none
=========== ========== ================ ==================================
