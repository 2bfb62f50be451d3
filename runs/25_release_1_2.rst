.. ----------------------------------------------------------------------------
.. 25_release_1_2.rst : write-mask faults, read path margin, release 1.2
.. ----------------------------------------------------------------------------

================================================
Release 1.2: write-mask faults and the read path
================================================

1. Summary
==========

Release 1.1 ended ``SIGNOFF OPEN`` on the default mutant draw (25 of 30
against 26), and its worst setup path, a slab read, had lost 0.35 ns against
release 1.0. Both had a cause in the design. The memory test's second mask
element wrote ones over odd bit classes that already held one, so a mask that
lets a write through in those classes went unseen (section 2). The slab read
registers had been drawn up to 500 um along their strip by the memory test's
class compares, and the wire to them carried the loss (section 3). Run 98 is
the layout of release 1.2 with both fixes, and run 99 its whole sign-off.

The figures of the three releases are compared below.

===================================== ============== ============== ==============
Figure                                Run 74 (1.0)   Run 90 (1.1)   Run 99 (1.2)
===================================== ============== ============== ==============
Verdict                               SIGNOFF PASS   SIGNOFF OPEN   SIGNOFF PASS
Setup slack, func, slow corner        +0.697 ns      +0.345 ns      +0.427 ns
Worst setup path                      slab read      slab read      law table
                                      (lane 1)       (lane 3)       entry
Worst slab read path                  +0.697 ns      +0.345 ns      +0.949 ns
Setup slack, shift and capture, slow  +22.32 ns      +20.04 ns      +18.66 ns
Hold slack, fast corner (all modes)   +0.122 ns      +0.116 ns      +0.113 ns
Placed cells (function, ECO stage)    36,721         41,823         41,749
Spare cells                           none           208            208
Cell area (function, ECO stage)       771,427 um2    826,330 um2    829,244 um2
Synthesized cells (sign-off)          27,188         28,325         28,230
Starting utilization (spares in)      52.1%          52.5%          52.5%
Repair buffers (run 98's rule)        8,669          12,349         12,387
Hold cells                            1,127          1,498          1,662
Global route overflow (first, final)  9, 60 edges    0, 0           0, 0
Power, turnaround, typical            73.3 mW        74.3 mW        74.7 mW
Power, acquisition, typical           46.2 mW        45.1 mW        46.2 mW
Power, memory test, typical           none           143.8 mW       145.3 mW
Drop at 1.25 x peak, typ / slow (own) 0.39% / 0.49%  0.58% / 0.72%  0.54% / 0.67%
Worst current share, Metal1 (own)     0.108 mA/um    0.133 mA/um    0.111 mA/um
Macro lead, slow (own clock check)    0.336 to 0.470 0.309 to 0.470 0.330 to 0.469
Memory test length                    none           17,408 cycles  17,408 cycles
Planted memory faults caught          none           6 of 6         10 of 10
Mutants, default draw                 27/30, 19/20   25/30, 18/20   26/30, 18/20
Coverage, lines                       789/789        956/958        958/960
Coverage, branches                    382/382        454/456        456/458
===================================== ============== ============== ==============

The current share is against the kit's 0.70 mA/um on a Metal1 rail, at the
slow corner. Release 1.1's repair buffers are counted here by run 98's rule,
which adds the 434 long-wire repeaters that its ECO stage had counted as logic.

2. Write-mask faults
====================

The planted-fault generator gained a mask fault: one cell takes the write
data while its mask bit is 0. Four ``[[fault]]`` entries plant it in an odd and
an even class of lane 1's even slab (bit 29 at word 0x0a6, bit 46 at 0x151)
and of the law table (bit 7 at 0x13, bit 32 at 0x3c). Run 93 is ``signoff run
--only faults`` on the release 1.1 RTL (commit 552171b). Both odd-class
entries passed the law table run, the test that must flag them:

::

    FAIL  faults       8 of 10 items passed, 1147 s
            fail slab_mask_odd_class: no item of bench:run/test=law_valid went from pass to fail
                 (fail run/test=raster: BENCH FAIL, after: 549398.1 ns  ERROR  end-view row 41
                 does not match the end view at scan count 21)
            fail law_table_mask_odd_class: no item of bench:run/test=law_valid went from pass to fail

The slab fault did break the raster run, where an end-view row no longer
matched the model: a lane writes one byte of a word under its mask, and the
faulty bit lies in another byte of that word. That is the failure in function
that the memory test must catch first. The even-class
entries failed the law table run through the first mask element.

The fix is one line of the controller's decode: the second mask element
writes ~B1 (class value 4'h5) in place of all ones, so the odd classes that
it masks, which hold ones, see a write of zeros that they must block. The
test keeps its length of 17,408 cycles. The wrappers, the compare and the
function's paths are unchanged. Run 97 (``--only
bench,coverage,mutants,faults`` on commit 9c5dbe6) gave:

::

    PASS  bench        16 of 16 items passed, 348 s
    PASS  coverage     5 of 5 items passed, 353 s
    FAIL  mutants      2 of 3 items passed, 901 s
            fail pending/all: nothing fails under the pending row vvp:mutants:all: remove the row
    PASS  faults       10 of 10 items passed, 1131 s

Every planted fault failed the law table run with a message that names the
macro, for example ``memory test: macro 2 (lane 1 slab, even words) failed``
for both slab mask faults. The pending row was removed, since the draw now
meets its bar.

The default draw caught 26 of 30 over all modules and 18 of 20 in control
logic. Mutant 5 (the odd mask class stuck at 1) is caught by the law table
run: with it the second mask element writes zeros into the odd classes,
which then read 0 where 1 is expected. The survivors, as the run reported
them:

* 15, ``u_base_reset_sync.stage1`` stuck at 1. In the mutated netlist the
  second stage takes 1 at every edge, so the reset of the packer and of the
  test result is released one clk_core edge after ``rst_core_n`` rises, not
  two. Its assertion is unchanged. In every run those registers are idle in
  that edge: the packer's inputs come from the engine, which leaves its own
  reset a cycle later and then clears for 512 cycles, and the result
  registers hold 0 from the reset until a test start. No port or register
  the bench can read differs.
* 21, lane 3's ``merge_amplitude[3]`` inverted at its flop's output. The
  inversion also acts on the flop's hold path, and the one edge between load
  and use turns the bit back, so the value used is unchanged.
* 28, the engine's sweep address of slab macro 1 loaded in every cycle
  without a read of that macro, instead of with one. It holds the same word
  through the macro's read and clear, and in the other cycles the macro is
  idle.
* 25, one link of a compare's any-bit chain stuck at 0. The mutated netlist
  forces the OR of class 0's bits 0 to 32 (nine bits) to 0 in macro 1's
  compare (lane 0's odd slab), and the chain goes on from bit 36. A read of
  1 in one of those nine bits where 0 is expected then goes unseen, unless a
  later bit of the class also reads 1. Good memories never return such a
  read. The diagnostic bit inverts the expected data, so the class reads
  ones where zeros are expected and bits 36 to 60 still set the OR, or reads
  zeros where ones are expected, which the all-bit path flags. The macro's
  fail flag is the only result, and it is set from the first read either
  way.

21 and 28 survived in release 1.0 too, and the bench gives their reasons
beside its tests.

The planted faults reach the compare's two paths as follows. A cell that
reads 1 where 0 is expected can only be flagged by the any-bit chain of its
class, and enters it at its own bit: ``law_table_stuck_at_1`` (bit 0, class
0, all 16 links), ``law_table_coupling`` (victim bit 40, class 0),
``top_view_coupling`` (victim bit 61, class 1, the last link),
``law_table_mask_even_class`` (bit 32, class 0) and ``slab_mask_even_class``
(bit 46, class 2). A cell that reads 0 where 1 is expected goes through the
all-bit path: ``slab_stuck_at_0`` (bit 9) and both odd-class mask faults.
``end_view_address`` returns another word, and which path flagged it is not
shown by the run. None of the faults sits in macro 1, so none passes the
link that mutant 25 cuts, and the mutant check runs on good memories in any
case.

3. The read path's margin
=========================

The worst setup path of release 1.1 was lane 3's even slab read,
``A_DOUT[42]`` to ``read_data[42]``. The table gives that path stage by stage
in the landed layouts of both releases and in run 98, and release 1.0's worst
path (lane 1's even slab, bit 56) beside it. Every figure is OpenSTA's, at
the slow corner with 5% OCV, on the flow's extraction of the final DEF, which
gives the sign-off's slack to the picosecond on run 74 and run 89. Launch
times include the late derate and capture times the early one.

==================================== ============ ============ ============ ============
Stage (ns)                           Run 74 bit56 Run 74 bit42 Run 89 bit42 Run 98 bit42
==================================== ============ ============ ============ ============
Register distance from its pin       280 um       68 um        274 um       10 um
Clock at ``A_CLK`` (launch)          1.704        1.692        1.886        1.914
``A_DOUT`` after ``A_CLK``           6.769        6.791        6.788        6.765
``A_DOUT`` load (fF)                 7.4          13.5         7.8          6.1
``A_DOUT`` slew                      0.073        0.082        0.073        0.071
Buffers and wire to the multiplexer  0.281 (one)  none         0.606 (two)  none
Enable multiplexer and its wire      0.293        0.222        0.279        0.203
Data arrival                         9.047        8.705        9.559        8.882
Clock at the register (capture)      1.939        1.919        2.081        2.101
Uncertainty                          -0.250       -0.250       -0.250       -0.250
Pessimism removed                    +0.052       +0.052       +0.063       +0.060
Setup time                           -0.331       -0.329       -0.323       -0.320
Slack                                +0.697       +1.020       +0.345       +1.042
==================================== ============ ============ ============ ============

Of the 0.675 ns that bit 42 lost from run 74 to run 89, 0.606 ns is the wire
and its two buf_1 repeaters (39 and 32 fF): the register stood 274 um west of
its pin. The macro clock's lead over the register shrank by 0.047 ns, and
the access time and setup moved by under 0.03 ns. Release 1.0's worst path had
the same fault in a milder form, a register 280 um from its pin behind one
buffer. The macro lead and the routes between bands, which record 24 named,
add almost nothing to this path.

The strip of six rows in front of each macro held the registers in rows but
not along the macro. Over all fifteen macros the mean distance from a
register to its pin was 23 to 125 um in run 74 and 71 to 269 um in run 89,
up to 710 um at the law table. The memory test's compare takes each class of
sixteen bits from the whole width of the word, and its trees drew the
registers toward the middle. Each register reached from a data output now
starts fixed in front of its own pin and is released for legalization (Block
specification, section 7.2). At placement the functional worst slack went
from -0.331 to +0.369 ns on the release 1.1 RTL (run 94). After the repair
on the global route it read -1.316 ns with 8.35 ns of negative total, against
run 89's -1.444 ns and 33.37 ns, with no edge over capacity in either (the
global route reads some 0.6 ns below the extracted result). In run 98 the
registers stand 9 um from their pins on average, 17 um at most, with no
buffer on any ``A_DOUT`` net.

Run 94 carried the change through the ECO stage and ended at -0.328 ns with
five macros off their lead. Lane 0's and lane 1's registers spread over 0.13
to 0.50 ns after their macro's clock, because the branches behind the lane
gates reached their registers 0.35 ns before the band branches once routed.
The tree stage had balanced them on a global route within 10 ps, with larger
buffers behind the gates, whose routed delay fell where the band branches'
rose. The ECO stage now balances each gated branch again on the extracted
wires (Block specification, section 9). In run 98 it brought the ring status
gate back by 0.26 ns and lane 3's, lane 1's and the memory test's gates by
0.01 to 0.06 ns, and every lead ended inside its band. The first route stage of run 98
stopped on one gcell edge over capacity left by the repair's incremental
route (28 routes against 27 tracks, in the end view's channel), where the first
route had none. The route stage now routes every net again from scratch when
that happens, which gave 0 edges.

Two other placement starts were judged at placement and global route and
dropped. Lanes' anchors in bit slices, with the same bit of every register in
one column, gave +0.407 ns at placement but 12 macro leads off aim after the
tree and two edges over capacity (run 95). No anchors at all (run 96) gave
+0.001 ns at placement and 100 fewer repair buffers in the lanes, and
release 1.1's record shows the free placement splitting a lane's adder between
bands.

With the read paths at +0.95 ns and more, the block's worst paths are now
elsewhere, all with a whole cycle and none through a column gap:

::

    +0.427  u_seq.u_law.read_data[59]  ->  u_seq.law_entry[59]             law table entry to the staging register
    +0.449  u_proj.u_merge.lane_in[0]  ->  u_proj.u_merge.lane_max[2]      engine's four-way maximum
    +0.467  u_pack.packet[0]           ->  u_pack.m_axis_tdata[52]         packer's output select
    +0.596  s_axis_tvalid              ->  u_seq.buffer_data[66]           beamformer input budget
    +0.666  u_proj.row_keep            ->  u_proj.u_merge.top_entries[487]

The law table's entry path was the second worst in run 90 (+0.494 ns, from
the sequencer's read valid). With the law table's read register now at its
pins, the 2 mm from band 4 to the staging registers lie after that register
instead of before it, and the repair left one buf_4 on 0.70 pF there, with a
2.1 ns slew. The engine's and the packer's paths gained nothing from the
read registers. Release 1.0's margin of +0.697 ns is not reached: these
three paths run in the spine and the engine, where no column gap takes part,
and no change for them was tried in this release. The ECO stage's own reading
of run 98 was +0.267 ns against sign-off's +0.427 ns (run 89: +0.293 against
+0.345); the path behind that difference was not looked at.

4. Repair buffers
=================

The buffers of each layout are listed below by the reason of their insertion,
which the repair writes into each name, and by the unit of the registers that
they feed. A buffer is given the unit of its source register; one behind a
logic cell takes the unit that most registers in its fan-out belong to. The
units of about 2,000 buffers are not resolved.

The table below gives the buffers by reason.

============================== ========== ========== ==========
Reason (name prefix)           Run 74     Run 89     Run 98
============================== ========== ========== ==========
Setup (rebuffer)                    7,521      8,682      8,636
Slew (load_slew)                      357      1,919      2,388
Capacitance (max_cap)                 113        256        253
Fanout (fanout)                       652        998        698
Long wires (max_length, wire)           0        434        359
Repair buffers in all               8,643     12,289     12,334
Hold (hold)                         1,127      1,498      1,662
============================== ========== ========== ==========

The flow's count of repair buffers (12,387 in run 98) also holds the
buffers that the repair's remapping and the ECO's macro inputs insert. The
next table gives the repair buffers, without hold cells, by unit.

============================== ========== ========== ==========
Unit                           Run 74     Run 89     Run 98
============================== ========== ========== ==========
Projection engine                   2,960      3,463      3,339
Memory test                             0      1,367      1,663
Law sequencer                         446      1,214      1,152
Lane slab wrappers                  1,007      1,283      1,139
Output packer                         874      1,005      1,031
Register ring                         304        653        898
Lanes                                 542        768        748
View macro wrappers                   352        480        438
Ports                                  36         72         65
Not resolved                        2,122      1,984      1,861
============================== ========== ========== ==========

The tables come from ``scripts/repair_buffer_origin.tcl`` on each layout's
final DEF and ``scripts/repair_buffer_table.py`` on its lists; run 74's DEF was
rebuilt from commit ed4db5a with ``make final`` (the same MD5 sum, 2845be64,
as in record 22), and run 89's is the one of record 23. The buffers on the
macros' data outputs number 135, 382 and 0.

Slew repair grew most, from 357 to 2,388 buffers: the memory test's bus, which
runs along every channel to all fifteen macros (720 in run 98), the law
table's entries, which cross from band 4 to the lanes (414), and the ring's
status, which now carries the test's result from the spine to the north edge
(487). Long-wire repeaters (359 in run 98) came with the routes through the
spine. Setup repair rose by about 1,100. In run 98, 1,744 of the buffers
that the table leaves unresolved stand behind the ``scan_en`` port buffer:
the flow times ``scan_en`` at the functional clock so that it gets a buffer
tree, and the setup repair builds most of that tree. At placement the same
tree took 1,370 buffers in run 89. Putting the read registers at
their pins removed the 382 buffers on the macros' data outputs, but the total
stayed at 12,387.

The lanes' anchors, laid on their grid in name order, add about 100 buffers to
the lanes and 85 to the sequencer at placement, against a placement without
anchors (runs 94 and 96). Bit-slice order added 46 more in the lanes (run 95).
The anchors stay in name order, since without them the lanes leave their
channels.

5. Sign-off
===========

Run 98 built the layout with ``make all THREADS=7`` from the scripts of
commit 2822381 (``final.def`` MD5 f5e92595fe53f57e879bdc5b1447c8c0, GDS
ac2f12811fb5b0bda9e375987cfb1b54), and ``make views LAYOUT_RUN=98`` rebuilt
the views, which commit e49395d holds. Run 99 is the whole sign-off of that
layout at eight threads with ``--record``, then the power and drop runs of
the acquisition and memory test windows and the project's own checks:

::

    PASS  slack        57 of 57 items passed, 790 s
    PASS  mutants      2 of 2 items passed, 2040 s
    PASS  faults       10 of 10 items passed, 827 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vvp: 31 passed; not applicable: frozen, levels, record

Setup is +0.427 ns in the functional mode at the slow corner (section 3) and
+18.66 ns in shift and capture, on a ring register at 20 MHz. Hold is +0.113
ns at the fast corner, on a scan input of the packer's side words. The bench
passed its sixteen items, the gate-level runs 24 of 24, and coverage reached
958 of 960 lines and 456 of 458 branches (the controller's state default and
the branch of a start in its idle state with no start, as in release 1.1).

The memory test's window (66,717 to 211,777 ns in the law table run, 17,408
cycles) draws 145.3 mW at the typical corner, 117.4 mW of it in the macros,
against 74.7 mW in the turnaround and 46.2 mW in acquisition. Sign-off's drop
check passed in all three windows: 0.25% (2.95 mV, VDD) in the turnaround,
0.18% (2.20 mV, VSS) in acquisition and 0.26% (3.14 mV, VSS) in the memory
test. The own grid check took 1.25 times the memory test's power and read:

::

    ok   drop typ VDD               5.64 mV (0.47 % of 1.20 V) at 204241 pins, limit 24.0 mV; 0.38 % at the measured peak
    ok   drop typ VSS               6.47 mV (0.54 % of 1.20 V) at 204226 pins, limit 24.0 mV; 0.43 % at the measured peak
    ok   drop slow VDD              6.27 mV (0.58 % of 1.08 V) at 204241 pins, limit 21.6 mV; 0.46 % at the measured peak
    ok   drop slow VSS              7.19 mV (0.67 % of 1.08 V) at 204226 pins, limit 21.6 mV; 0.53 % at the measured peak
    ok   em slow VSS Metal1         0.111 mA/um worst, limit 0.70, on a 0.44 um strap at (55.5 1440.2)-(105.5 1440.2); 0 pieces over

The other own checks passed: the four-state reset run on the RTL and both
netlists, the scan shift through all eight chains, TopMetal2 spacing, and the
clock check in every mode at both corners, with the macro leads at 0.330 to
0.469 ns at the slow corner and at least 0.130 ns at the fast one, and every
``A_BIST_CLK`` on its ``A_CLK`` leaf.

6. Release runs and CI
======================

A clean clone of commit 7a866be ran ``.ci/run`` with an empty ``HOME``,
passing in 23 min 9 s: the mutant check passed with nothing pending, the
floorplan check and its three bad inputs behaved, and the equivalence check
reported the placed netlist EQUIVALENT.

Run 100 is ``make release CHECK_THREADS=7`` on run 98's layout in ``build/``
(38 min 46 s). The release bars allow nothing open, and nothing was:

::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  faults       10 of 10 items passed, 752 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vvp: 32 passed; not applicable: frozen, levels

Run 101 cloned commit b307592, which holds run 99's ``runs/signoff.csv``, into
a new folder with ``build/`` empty. ``make all THREADS=7`` took 11 min 19 s
and gave ``final.def`` with the same MD5 sum as run 98, f5e92595. The GDS
differs only in its date fields (MD5 7c2153cf against ac2f1281). ``make release
CHECK_THREADS=7`` then built the views and ran the sign-off with the release
bars in 30 min 35 s:

::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  faults       10 of 10 items passed, 460 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vvp: 31 passed; not applicable: lock, frozen, levels

The lock check was not applicable in the clone's folder, as in run 92. A
second CI rehearsal, on a clean clone of commit 5335c74, passed in 16 min 25
s.


7. Not run or not checked
=========================

* No change was tried for the law table's entries, the engine's maximum and
  the packer's output select, which now set the margin (section 3).
* The kit's density deck ran on run 98's GDS (``run_drc.py --density_only``,
  18 minutes on one thread) and gave global densities of Activ 31.0%, Metal1
  27.4%, Metal2 18.6%, Metal3 23.1%, Metal4 22.4%, Metal5 20.5%, all under the
  kit's 35%, and TopMetal1 45.9%, TopMetal2 50.3%. Its windows were not read.
* Mutant draws with other seeds were not run on the release 1.2 RTL.
* The stage table of section 3 rests on the flow's extraction, which gave
  sign-off's slack on runs 74 and 89; run 98's read path was also read from
  sign-off's own report (+0.949 ns on the view macro top 1, bit 60).
* The ECO stage's own slack reading (+0.267 ns) lies 0.16 ns under sign-off's,
  and the path behind it was not looked at.

