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

``make seen-to-fail`` shows every own check failing on a bad input. The inputs
stand in ``tests/cases/`` as small generators or hand-written files and are
applied to the layout in ``FLOW_DIR``. The bad copies are written under
``OWN_CHECK_DIR``, one folder a case, and are not committed. Each check then
runs through its own make target with only its input variable changed. A case
is shown when the check exits non-zero and prints the expected line, so a check
that stops for another reason (a missing file, say) does not count. The target
prints one line a case and fails unless every case is shown. It runs outside CI
on a routed layout, and needs a sign-off instance power table in
``POWER_ACTIVITY`` for the IR case. Earlier showings, typed by hand on the
placed stand-in and in run 3, are superseded.

4.1 Cases
---------

The cases and their bad inputs are listed below.

=====================  ================  ==================================================
Case                   Check             Bad input
=====================  ================  ==================================================
floorplan_macro_r180   check-floorplan   ``6_place.def`` with the lower slab macro of lane 0
                                         turned from MX to R180
floorplan_pin_south    check-floorplan   ``6_place.def`` with ``ring_in_valid`` moved from
                                         the north edge to the south edge
ir_power_x20           check-ir-em       sign-off instance power table, every power column
                                         times 20
tm2_strap_moved        check-tm2         ``final.def`` with the VDD strap at y = 2,715 um
                                         moved 27 um north, 3 um from a VSS strap
clock_slew_limit       check-clock       ``func.sdc`` with ``set_max_transition
                                         -clock_path 0.15`` on clk_core, slow corner
scan_chain_broken      check-scan-shift  ``final.v`` with SCD of flop 100 of chain 3 tied
                                         low
reset_flop_unreset     check-reset-x     ``final.v`` as the stitched netlist, with the
                                         ``m_axis_tvalid`` flop unreset and fed from its Q
=====================  ================  ==================================================

The two floorplan cases also run in CI, as ``make seen-to-fail-floorplan``
after check-floorplan, on the placed DEF that the CI flow has just written.
They take 2.5 s together.

4.2 Run on the run 20 layout
----------------------------

The target ran on a read-only copy of the run 20 layout in 31 s, pinned to four
threads. Run 20's own instance power table had by then been overwritten by the
sign-off of the next ECO round, so the IR case scaled that run's table (72.53 mW
against 72.52 mW, with the same 203,226 instance names), kept in a copy:

::

    make seen-to-fail FLOW_DIR=build/flow_run20 OWN_CHECK_DIR=build/seen OWN_CHECK_THREADS=4 \
        OWN_CHECK_CPU=12 POWER_ACTIVITY=build/seen-power/instances.tsv

    seen-to-fail: layout build/flow_run20
    floorplan_macro_r180   fails     expected /MISS macro band 1 +u_lane0.u_slab0.u_macro .*R180/, seen exit 2, MISS macro band 1 u_lane0.u_slab0.u_macro west lower R180 pins up FIRM
    floorplan_pin_south    fails     expected /MISS signal pins .*ring_in_valid south/, seen exit 2, MISS signal pins {ring_in_valid south Metal4}
    ir_power_x20           fails     expected /MISS drop slow VDD/, seen exit 2, MISS drop slow VDD 104.79 mV (9.70 % of 1.08 V) at 203241 pins, limit 21.6 mV; 7.76 % at the measured peak
    tm2_strap_moved        fails     expected /MISS VDD .* and VSS .*: 3\.00 um apart/, seen exit 2, MISS VDD (0.00 2727.00)-(1906.56 2757.00) and VSS (0.00 2760.00)-(1906.56 2790.00): 3.00 um apart over a run of 1906.6 um
    clock_slew_limit       fails     expected /MISS clk_core slew .* [1-9][0-9]* over/, seen exit 2, MISS clk_core slew 9560 pins, worst 0.260 ns at clkbuf_2_3__f__00961_/A, limit 0.150 ns (set_max_transition -clock_path); 25 over
    scan_chain_broken      fails     expected /scan_shift: chain 3: length/, seen exit 2, scan_shift: chain 3: length -1 measured, 1002 listed, 507 wrong and 0 unknown bits
    reset_flop_unreset     fails     expected /reset_x: unknown at .*m_axis_tvalid/, seen exit 2, reset_x: unknown at 160.000 ns: m_axis_tvalid
    seen-to-fail: 7 of 7 cases failed as expected

Besides the expected line, the IR case reported 26 misses in all: drop, and
current on Metal1 and Via1 to Via4, on both nets at both corners, and current
on the VSS TopMetal2 straps. In the reset case the RTL and ``1_synth.v``
passed beside the bad netlist.

The target ran again on the run 23 layout in ``build/flow``, with that run's
own power tables, in 28 s on eight threads, and all seven cases were shown with
the same lines.

4.3 Same layout unchanged
-------------------------

On the unchanged copy every check passes, as shown below. ``make own-checks``
ran with the same layout, threads and power table into a folder of its own
(29 s), and check-floorplan ran on ``6_place.odb`` (1 s). The DEF of check-tm2
was named by its absolute path, and check-floorplan was given
``-o build/flow_run20/6_place.odb``. Both targets depend on a layout file that
has a flow rule, so make would otherwise have rewritten the stage stamps of the
copy and rerun inside it every stage whose scripts have changed since run 20,
the ECO stage among them.

================  ==================================================================
Check             Result
================  ==================================================================
check-floorplan   all items pass
check-reset-x     RTL, ``1_synth.v`` and ``final.v``: 870 samples, none unknown
check-scan-shift  eight chains, lengths and data exact
check-ir-em       PASS, worst drop 5.59 mV (0.52 % of 1.08 V, slow, VSS) at 1.25 times
                  72.5 mW
check-tm2         PASS, nearest wide pair 30.00 um apart
check-clock       PASS at both corners in both modes, worst clock slew 0.260 ns
================  ==================================================================

4.4 Target seen failing
-----------------------

The target itself was run on four bad setups, the first two with ``CASE_DIR``
pointed at an altered copy of the cases under ``build/``. Each case printed
``NOT SHOWN`` and make exited non-zero:

* a generator that matched nothing: "no bad input, ... equals
  build/flow_run20/6_place.def",
* a check that passed (a clock limit of 0.5 ns): "exit 0, no such line",
* a check that stopped for another reason (an empty ``FLOW_DIR``, where the
  clock check cannot run): "exit 2, no such line",
* no power table: "no input given".

4.5 Not shown
-------------

The clock case runs at the slow corner in one mode, with parasitics estimated
from the placement, since no ``CLOCK_SPEF_slow`` was given. Of the floorplan
items only macro orientation and pin sides get a bad input. Outline,
utilization, channels, spine, keep-outs, supply pins, chains, the scan enable
tree and routing layers do not. The TopMetal2 case is one long pair, so the
50 um run and the 5 um width thresholds are not probed. The IR case covers the
instance table path only, and without a table it is not shown.

5. Not checked
==============

This record's section 2 describes the first layouts, before routing. The
checks have since run on every routed layout that was signed off, with the
workload's instance power from the sign-off (runs 15, 20 and 23), and the
clock check on the routed database with parasitics estimated from the placement,
since no ``CLOCK_SPEF_slow`` or ``CLOCK_SPEF_fast`` was given. The workload's
own VCD and a SAIF have not been seen by the IR check. Metal resistance is the
technology LEF's at both corners, with no temperature factor.
