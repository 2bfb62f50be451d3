.. ----------------------------------------------------------------------------
.. 06_clock_tree.rst : clock trunk, branch balance and macro clock lead
.. ----------------------------------------------------------------------------

=================================================
Run 9: clock trunk, branch balance and macro lead
=================================================

1. Setup
========

The clock tree stage (``flow/cts.tcl``) was developed on the placed database
of run 6 (27,839 synthesized cells, 7,454 scan flops at
``MERGE_PIXELS`` 8), with the slow and fast
corners loaded and the tree timed at the slow corner without the OCV derates,
as the clock check reads it. The lead of a macro is the clock arrival at each
of its registers (the read registers behind ``A_DOUT`` and every register that
launches into its inputs) less the arrival at its ``A_CLK``.

2. Stock tree
=============

A tree built by the tree builder from the port, with the macro clock pins
taken off before and put back on the port net after, showed the two problems
below.

==================================  ==========================================
Item                                Result
==================================  ==========================================
Register latency, slow              2.41 to 2.50 ns at every macro's registers
Macro clock pins                    on the port net, 1.93 to 3.42 ns, no lead
Buffer spacing of 100 um            latency 2.5 to 2.65 ns, path depth 19 to 26
Without a buffer spacing            latency 1.78 to 1.89 ns, depth 9 to 10
==================================  ==========================================

The spacing option was therefore dropped, as the tree builder places its own
buffers on IHP.

3. Trunk and branches
=====================

The stage now builds its own trunk: a root buffer at the port, two trunk
buffers each way along the middle of the spine to points halfway between
channels 1 and 2 and channels 3 and 4, and one branch buffer at each channel
mouth. Each register goes to the branch of its band's stripe, which reaches
halfway into the gaps to the next band. The tree builder works only below the
branch buffers, behind the clock gates and on ``clk_ring``.

The first try hung the seven clock gates on the branches of their stripes.
Their registers then came 1.0 to 1.5 ns after the ungated ones, because the
builder does not balance a gated net against its parent:

::

    band1                                    n  284 min 1.446 max 1.473 mean 1.463
    band3                                    n 1613 min 1.459 max 1.509 mean 1.475
    gate u_lane0.u_gate.u_cell               n  152 min 2.518 max 2.535 mean 2.524
    gate u_pack.u_buffer_gate.u_cell         n 1569 min 2.910 max 2.946 mean 2.929

The gates now take a branch of their own from the root, and every branch is
delayed at its entry pin until its mean arrival meets the latest one. The
delay cells are measured in place first, since a buffer in front of a
``sg13g2_buf_16`` adds 0.14 to 0.19 ns, twice the first guess. One pass left
band 3 0.25 ns late, so the balance is repeated until all means lie within
30 ps.

4. Macro lead
=============

Each macro gets a branch from its band's trunk buffer along the channel, a
leaf buffer at its clock pin and delay cells in front of the leaf. The middle
of its register spread is set to the target lead, and the leaf size takes up
the last few picoseconds. The hold repair depends strongly on where the lead
lies in the band, as the table below shows for the same placement.

===========================  ================  ================  ==============
Lead setting                 Leads (slow)      Hold cells added  Macros in band
===========================  ================  ================  ==============
Mean to 0.41, steps of 0.1   0.30 to 0.50 ns   2,007             15
Middle to 0.42, fine steps   0.38 to 0.46 ns   887               15
===========================  ================  ================  ==============

The clock check of the project (``make check-clock``) read the first setting
as two misses (top view 2 and 3 at 0.293 and 0.299 ns), 10 ps below the
stage's own figure, which the centred setting leaves room for.

5. Result
=========

On this placement, with the centred lead, the stage gave a slow setup slack
of +0.640 ns in the functional mode and a hold slack of +0.050 ns at the fast
corner, after the repair at both corners. It took 18 s on 8 threads. The runs
on the current netlist are recorded as runs 12 and 13.
