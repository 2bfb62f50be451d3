.. ----------------------------------------------------------------------------
.. 01_first_placement.rst : first placement of the full RTL
.. ----------------------------------------------------------------------------

======================================
Run 1: first placement of the full RTL
======================================

1. Setup
========

The first complete netlist of ``vvp`` was taken from synthesis through
floorplan, pins, scan insertion, power grid and placement with ``make flow``
(8 threads). Timing is at slow_1p08V_125C with ``constraints/func.sdc``, the
5% early and late derates and the uncertainties of the SDC, ideal clocks and
placement parasitics. Scan flops and clock gates are in the netlist. The
figures below are from the repeat of this run after the fix of run 2, which
changed no placement.

2. Results
==========

The outline follows from the netlist at 52% starting utilization.

==============================  =======================================
Item                            Value
==============================  =======================================
Synthesized cells               27,824 (7,454 registers)
Scan flops, chains              7,454 in 7 x 1,029 (clk_core), 251 (clk_ring)
Outline                         1,911.36 x 2,869.02 um
Spine width                     312.4 um
Starting utilization            52.0%
Placed cells                    36,080 (2,590 tie cells)
Placed cell area                757,675 um2
Global placement overflow       0.0985
==============================  =======================================

Setup slack is given for the flow's view, in which ``test_mode`` and
``scan_en`` are left free, and for the functional mode as sign-off reads it.

=========================  ==========  ==========
Figure                     Flow view   Func mode
=========================  ==========  ==========
Setup WNS (ns)             -0.408      +0.582
Setup TNS (ns)             -14.260     0.000
Hold WNS (ns)              -0.643      (ideal clocks)
=========================  ==========  ==========

3. Worst paths
==============

In the functional mode the worst paths are the lanes' position adders and the
macro read paths, both inside the budget:

::

    0.582 clk_core u_lane1.depth_position[1]  -> u_lane1.depth_position[23]
    0.611 clk_core u_lane0.u_slab1.u_macro    -> u_lane0.u_slab1.read_data[7]

    6.767   u_lane0.u_slab1.u_macro/A_DOUT[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    7.095   u_lane0.u_slab1.read_data[0]/D (sg13g2_sdfrbp_1)
    -0.340  library setup time
    0.648   slack (MET)

The flow view misses only on recovery paths from ``test_mode``. Its input
delay is 40% of the clk_core period, and it selects the reset synchronizer
bypass, whose output is buffered to every reset pin:

::

    -0.408 asynchronous test_mode -> u_proj.top_read[2]   (recovery)
    -0.278 asynchronous test_mode -> u_pack.m_axis_tdata[27] (recovery)

This path exists only while ``test_mode`` is free. Sign-off holds it at 0 in
the functional mode and times it at 50 ns in shift mode, so it is no RTL
fault. It stays in the flow's report, unhidden, because the flow view times
the shift paths at the functional clock on purpose.

4. Notes
========

Hold is still negative before the clock tree, mainly at the macro inputs, as
the plan expects; the clock lead of the macro pins is set at the clock tree
stage. The 2,590 tie cells hold the SRAMs' BIST inputs and ``A_DLY``, one for
each pin. The placed netlist was proved equal to the RTL by the equivalence
check (``make equivalence``), with ``scan_en`` at 0.
