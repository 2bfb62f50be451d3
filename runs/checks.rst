.. ----------------------------------------------------------------------------
.. checks.rst : own sign-off checks on the first full layouts
.. ----------------------------------------------------------------------------

==================================
Own sign-off checks: first layouts
==================================

1. Design under check
=====================

The checks ran on the first layouts of the full RTL: the placed database
``6_place`` (7,454 scan flops in eight chains) and the clock tree database
``7_cts``, with their netlists, the synthesized netlist ``1_synth.v`` and the
RTL. No routing existed yet, and the workload had not yet given any activity.
The checks stand beside the sign-off command and cover what it does not. Each
make target is listed below with the input that it takes by default.

==================  ==============================  ====================================
Target              Script                          Default input
==================  ==============================  ====================================
check-ir-em         ``scripts/ir_em.tcl``           newest layout database
check-tm2           ``scripts/tm2_spacing.py``      DEF of that database
check-clock         ``scripts/clock_tree.tcl``      newest database, slow and fast
                                                    corners, ``func`` and ``shift``
check-scan-shift    ``scripts/scan_shift_tb.sv``    placed netlist, ``scan_chains.txt``
check-reset-x       ``scripts/reset_x_tb.sv``       RTL, ``1_synth.v``, placed netlist
own-checks          all of the above                those that apply to the newest stage
==================  ==============================  ====================================

2. Results
==========

The results of ``make own-checks`` on the latest ``7_cts`` are given below.
Without activity the power is the 200 mW estimate, spread over the cells by
area (73% on the macros), so the drop and current figures are estimates too.

=========================================  =======================  =================
Item                                       Result                   Limit
=========================================  =======================  =================
drop, typical 1.20 V, VDD / VSS            5.44 / 5.28 mV           24.0 mV
drop, slow 1.08 V, VDD / VSS               6.05 / 5.87 mV           21.6 mV
TopMetal2, worst strap (slow, VDD)         1.30 mA/um               11.2 mA/um
TopMetal1, worst strap (slow, VDD)         0.72 mA/um               10.5 mA/um
Metal1 rail, worst (slow, VDD)             0.08 mA/um               0.70 mA/um
TopVia2, worst cut (slow, VDD)             0.32 mA                  7 mA
TopMetal2 spacing, nearest wide pair       30.0 um                  5 um
clk_core insertion, slow (min / max)       1.90 / 2.04 ns           none
clk_core skew, slow / fast                 0.139 / 0.134 ns         none
clock fanout, largest                      8                        8
clock slew, worst (slow)                   0.27 ns                  none set
macro clock lead, slow                     0.37 to 0.45 ns          0.3 to 0.5 ns
macro clock lead, fast                     0.16 to 0.27 ns          above 0
scan shift, eight chains                   lengths and data exact   exact
reset, RTL, ``1_synth.v``, placed netlist  no unknown output        none
=========================================  =======================  =================

Every item passes. An earlier ``7_cts`` had both lane 1 macros outside the
band at the slow corner, on their write and address registers. The tree stage
has changed since, with the result shown below.

========================================  ==================  ==================
Database                                  Lane 1 lead, slow   Macros in band
========================================  ==================  ==================
``7_cts``, first                          0.437 to 0.512 ns   13 of 15
``7_cts``, this run                       0.372 to 0.445 ns   15 of 15
========================================  ==================  ==================

3. Findings
===========

3.1 Scan outputs unknown after reset
------------------------------------

On the first stitched netlist every ``scan_out`` bit was unknown in functional
mode from the release of both resets on::

    reset_x: unknown at 160.000 ns: scan_out[0] scan_out[1] scan_out[2] scan_out[3] ...
    reset_x: 870 of 870 samples had an unknown control output, the first at 160.000 ns

Every chain ended on a flop without reset (chain 0 on a slab read register,
chain 7 on ``u_ring.u_node.config_data[50]``), and ``scan_out`` follows that
flop in every mode. The RTL and ``1_synth.v`` tie ``scan_out`` low, so only the
stitched netlist shows it, and it is run by check-reset-x for that reason. The
stitching now ends each chain on a flop with a functional reset. The result
before and after is shown below.

=====================================  ==================  ==================
Placed netlist                         Unknown outputs     Unknown samples
=====================================  ==================  ==================
chains ending on any flop              scan_out[7:0]       870 of 870
chains ending on a reset flop          none                0 of 870
=====================================  ==================  ==================

3.2 Layer resistance in the database
------------------------------------

The flow's wire estimates overwrite the layers' resistance in the database
(Metal1 1.367 ohm/sq against the PDK's 0.135, lower vias 2 ohm a cut against
20). A grid analysis that took the database as it stands would be wrong by up
to a factor of ten. The IR script puts the technology LEF's values back in its
own session and prints each change. It also checks that the LEF is the one of
the database, by its layers, widths and via rules. The platform LEF that the
flow reads has no wide-metal spacing table on TopMetal2, so check-tm2 is the
only guard of that rule before the DRC deck.

3.3 Current from the grid analysis
----------------------------------

The analysis writes each resistor's current in amperes, at exactly the
instance powers that were set, with no scaling of its own. On a trial with
200 mW spread evenly at 1.20 V (167 mA), the TopMetal2 pieces that cross
x = 1,800 um, west of the taps, carried 160 mA together. The script therefore
sets each instance to 1.25 times its power, so the currents need no further
factor. A strap is solved as a chain of resistors along its middle, so its
density is taken over the width of the shape that holds the piece. A via array
is split into several parallel resistors, so the current a cut is the largest
resistor's current times the number of resistors over the number of cuts.
Pieces on the pins of cells and macros are counted but not judged. The make
target runs the script in the place-and-route tool. OpenROAD 26Q2 models the
grid differently and leaves about 13,000 diagonal pieces near the west edge on
no shape, so the script fails there.

3.4 Estimate before the clock tree
----------------------------------

The estimate was first spread by each cell's power at the default activity. On
``6_place`` that gave the one clock gate in front of some 2,000 unbuffered
clock pins all their switching power, and its Metal1 rail read 1.0 mA/um
against 0.70. The estimate is now spread by area, which puts about three
quarters on the macros, near the plan's first split of 154 of 200 mW.

3.5 Macro clock lead
--------------------

Before the flow had a tree stage, a tree was built with stock settings on a
copy of ``6_place``, only to run the script's tree path. It left 9 of 15 macros
outside 0.3 to 0.5 ns at the slow corner, from 0.14 ns (top view 0) to 0.89 ns
(end view 1). The flow's own tree in ``7_cts`` brought 13 of 15 into the band
at first, and all 15 in this run. The band is judged at the slow corner, where
the read path and the macro's input hold bind. At the fast corner the lead
shrinks with the cell delays, so there it must only stay positive.

4. Seen to fail
===============

Each check was run once on a bad input, as listed below, and exited non-zero.

==================  ==============================================================================
Check               Bad input and result
==================  ==============================================================================
check-ir-em         ``ESTIMATE_MW=5000`` on ``6_place``: drop 135.5 mV against 24 mV, straps over
check-tm2           DEF copy with one VDD strap moved 27 um north: pair 3.00 um apart, FAIL
check-clock         SDC adding ``set_max_transition -clock_path 0.5`` on clk_core: 5,320 pins over
check-scan-shift    netlist copy with ``SCD`` of chain 3, flop 100, tied low: chain 3 FAIL
check-reset-x       netlist copy with ``m_axis_tvalid``'s flop unreset and fed back: unknown, FAIL
==================  ==============================================================================

The clock, TopMetal2 and scan cases were shown on the placed stand-in that the
flow used before the RTL landed, the reset case on its ``1_synth.v``. The IR
check also failed on a kit LEF given for the platform's (via rules
``viagen56`` and ``viagen67`` missing) and on ``7_cts_tree``, whose clock lead
delay cells had no supply connection, so the grid analysis stopped.

5. Not yet checked
==================

The IR check has run on the estimate, on a VCD of the reset testbench and on
an instance table in the layout of signoff's ``power/instances.tsv``, written
from the timer. These exercised the window, VCD and table paths but are no
workload. The workload's own VCD and a SAIF have not been seen. No routed
database, DEF or extracted parasitics (``CLOCK_SPEF_slow``,
``CLOCK_SPEF_fast``) exist yet, so the clock figures rest on parasitics
estimated from the placement. Metal resistance is the technology LEF's at both
corners, with no temperature factor.
