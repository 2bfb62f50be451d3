.. ---------------------------------------------------------------------------
.. release.rst : releases of the vvp hard macro
.. ---------------------------------------------------------------------------

=====================================
Polka-VVP volumetric view projector
=====================================

Release 1.3
===========

1. Release
----------

Release 1.3 repairs the order of view clears and sweeps, bases the bench's
turnaround check on the design's merge width, and corrects the interface
specification where it contradicted the design. Its layout is the one that the
scripts of commit e04208a build, recorded as run 106
(runs/26_release_1_3.rst), with ``final.def`` MD5 sum
248c34fec5a2508d36cd1b516df1ddce. It is a new layout run, so no ECO script or
patch belongs to it. Run 108 is the whole sign-off of that layout with the power
and drop runs of the acquisition and memory test windows and the project's own
checks, and it ended ``SIGNOFF PASS`` with 31 checks passed and nothing
pending. Run 109 is ``make release`` on that layout, which passed the release
bars (``SIGNOFF PASS``, 32 checks, record 25 of 25). The outline stays
1,906.56 um by 2,861.46 um. Release 1.2 stays buildable from commit 1b380a8, release 1.1 from
commit 9cc3ef9 and release 1.0 from commit ed4db5a.

2. Changes from release 1.2
---------------------------

The figures of the two releases are compared below.

=================================== ================= =================
Figure                              1.2 (runs 98, 99) 1.3 (runs 106, 108)
=================================== ================= =================
Verdict                             SIGNOFF PASS      SIGNOFF PASS
Setup slack, func, slow             +0.427 ns         +0.369 ns
Setup slack, shift and capture      +18.66 ns         +19.03 ns
Hold slack, fast (every mode)       +0.113 ns         +0.100 ns
Placed cells, function              41,749            41,761
Repair buffers (with repeaters)     12,387            12,072
Hold cells                          1,662             2,041
Spare cells                         208 (3,135 um2)   208 (3,135 um2)
Power, turnaround, typical          74.7 mW           74.8 mW
Power, acquisition, typical         46.2 mW           46.7 mW
Power, memory test, typical         145.3 mW          145.1 mW
Drop at 1.25 x peak, typ / slow     0.54% / 0.67%     0.49% / 0.60%
Worst current share (Metal1 rail)   0.111 of 0.70     0.144 of 0.70
                                    mA/um             mA/um
Global route overflow               0 and 0           0 and 0
Turnaround at width 4               2,092 cycles      2,092 cycles
Planted memory faults caught        10 of 10          10 of 10
Mutants, default draw               26/30 and 18/20   26/30 and 18/20
Coverage, lines and branches        958/960, 456/458  965/967, 460/462
=================================== ================= =================

* Engine: a view clear requested before a scan ends runs before that scan's
  sweep, one requested after it runs once that turnaround has ended, and one
  that meets a running or waiting clear with no scan end between is merged
  into it (Interface specification, section 6.4; block specification, section
  5.1). Release 1.2 could run a queued clear after the sweep and lose the
  scan from the end view and its top-view slot.
* Width: ``MERGE_PIXELS`` is set in the package ``vvp_config``, which the RTL
  and the bench both read. The top has no parameter any more.
* Bench: the turnaround bound follows from the design's width, and next to a
  clear from the interface specification's section 4.3. The clear-order cases
  run in ``test=dump``.
* Interface specification: four statements corrected to the design (STATUS
  [36], the ring reset's replayed ORIGIN, the law write stall, STATUS in a core
  reset) and eight open points closed (sections 2, 3.2, 4.3, 5.2, 6.1 to 6.4).
* Flow: clock gates shared evenly among branch buffers of at most seven, paths
  from ``scan_en`` given the shift period in the flow's view only, and new
  balance cells in the ECO stage for a gated branch that is still early (block
  specification, section 9).

3. Hand-off
-----------

``make views LAYOUT_RUN=106`` writes the views beside the final database, and
``make signoff`` adds the grid reports. The hand-off holds the files of release
1.1's list (section 3 of release 1.1), now from run 106's layout. The LEF, the
nine Liberty models and the three SDC files are committed in ``views/``.

4. Known limitations
--------------------

* Setup slack is +0.369 ns. Its path runs from the memory test's diagnostic
  invert register to the law table's fail bit across the die. The function's
  worst path has +0.606 ns.
* Hold cells rose from 1,662 to 2,041 with the new clock gate branches.
* Mutants 15, 21, 25 and 28 survive as in release 1.2 (runs/25_release_1_2.rst,
  section 2), and draws with other seeds were not run on this RTL.
* The bench judges clear merges and the window clear's allowance coarsely
  (runs/26_release_1_3.rst, section 6). The interface specification gives no
  start bound for the window clear of the ORIGIN replayed after a ring reset.
* The memory test's backgrounds leave bit pairs whose indices agree modulo 4
  with equal data, and STATUS gives no failing address (block specification,
  section 2.1).
* Spare cells are 0.4% of the cells, within 550 um of every cell.
* The GDS holds no metal fill. On run 106's GDS the kit's density deck finds
  Activ and Metal1 to Metal5 below the kit's global minimum of 35% (Activ
  31.0%, Metal1 27.4%, Metal2 18.6%, Metal3 22.8%, Metal4 22.4%, Metal5
  20.4%), and 68 of its 800 um windows under their coverage minimum, which
  the chip's fill step must make up (integration notes, section 10). DRC and
  LVS see the SRAMs as black boxes.
* The timing models are checked against the netlist at zero input slew and
  20 fF of load (at most 10.1 ps apart on run 106's layout).
* The 24 beamformer inputs without function each drive a port buffer.
* After a ring reset alone, STATUS can return a status that the core loaded
  before the release for a few clk_ring cycles; section 6.2 of the Interface
  specification gives the edge from which the lag rule holds. No bench case
  changes the status inside a ring reset.
* A view clear requested while the core clears its macros after a reset does
  not set STATUS [37] (Interface specification, section 6.4). No bench case
  requests a clear in that period.

5. Rebuilding the release
-------------------------

From a clean checkout, with the tools of ``tools/README.rst`` installed, the
commands below rebuild and sign off the release. ``build/`` may be a link to
a folder elsewhere.

::

    make all THREADS=8                 # synthesis to GDS, run 106's layout
    make views LAYOUT_RUN=106          # views, model check and manifest
    make signoff CHECK_THREADS=8       # whole sign-off, power in three windows, own checks, grid reports
    make release CHECK_THREADS=8       # sign-off with the release bars

``make release`` alone builds the layout and the views first when ``build/``
is empty.

Release 1.2
===========

1. Release
----------

Release 1.2 closes a hole in the memory test's write-mask elements and brings
back the slab read path's margin, and the block is signed off again. Its layout
is the one that the scripts of commit 2822381 build, recorded as run 98
(runs/25_release_1_2.rst), with ``final.def`` MD5 sum
f5e92595fe53f57e879bdc5b1447c8c0. Run 99 is the whole sign-off of that layout
with the power and drop runs of the acquisition and memory test windows and the
project's own checks, and it ended ``SIGNOFF PASS`` with 31 checks passed and
nothing pending. Run 100 is ``make release`` on that layout, and run 101 is
``make all`` and ``make release`` on a clean clone of commit b307592 with
``build/`` empty, which rebuilt the same ``final.def``; both passed the release
bars. The outline stays 1,906.56 um by 2,861.46 um. Release 1.1 stays buildable
from commit 9cc3ef9 and release 1.0 from commit ed4db5a.

2. Changes from release 1.1
---------------------------

The figures of the three releases are compared below.

=================================== ================= ================= =================
Figure                              1.0 (run 74)      1.1 (runs 89, 90) 1.2 (runs 98, 99)
=================================== ================= ================= =================
Verdict                             SIGNOFF PASS      SIGNOFF OPEN      SIGNOFF PASS
Setup slack, func, slow             +0.697 ns         +0.345 ns         +0.427 ns
Worst slab read path, slow          +0.697 ns         +0.345 ns         +0.949 ns
Setup slack, shift and capture      +22.32 ns (shift) +20.04 ns         +18.66 ns
Hold slack, fast (every mode)       +0.122 ns         +0.116 ns         +0.113 ns
Placed cells, function              36,721            41,823            41,749
Repair buffers (with repeaters)     8,669             12,349            12,387
Hold cells                          1,127             1,498             1,662
Spare cells                         none              208 (3,135 um2)   208 (3,135 um2)
Starting utilization                52.1%             52.5% (spares in) 52.5% (spares in)
Power, turnaround, typical          73.3 mW           74.3 mW           74.7 mW
Power, acquisition, typical         46.2 mW           45.1 mW           46.2 mW
Power, memory test, typical         none              143.8 mW          145.3 mW
Memory test length                  none              17,408 cycles     17,408 cycles
Drop at 1.25 x peak, typ / slow     0.39% / 0.49%     0.58% / 0.72%     0.54% / 0.67%
Worst current share (Metal1 rail)   0.108 of 0.70     0.133 of 0.70     0.111 of 0.70
                                    mA/um             mA/um             mA/um
Global route overflow               9 and 60 edges    0 and 0           0 and 0
Planted memory faults caught        none              6 of 6            10 of 10
Mutants, default draw               27/30 and 19/20   25/30 and 18/20   26/30 and 18/20
Coverage, lines and branches        789/789, 382/382  956/958, 454/456  958/960, 456/458
=================================== ================= ================= =================

* Memory test: the second mask element writes ~B1 under mask ~B1 in place of
  all ones, so every mask element writes the inverse of the held value into
  the classes that it masks, and a bit-write mask that lets a write through
  fails in every class (Interface specification, section 6.5; block
  specification, section 2.1). Four planted mask faults, in an odd and an
  even class of a slab and of the law table, were missed in their odd classes
  by release 1.1's RTL and are all caught now. The test's length, its
  wrappers and the function's paths are unchanged.
* Read registers: each register behind a macro's data output starts fixed in
  front of its own pin through global placement. The memory test's class
  compares had drawn them up to 500 um along their strip in release 1.1, and
  the worst slab read had two buffers on that wire (block specification,
  section 7.2).
* Clock: the ECO stage balances the branches behind clock gates again on the
  extracted wires (block specification, section 9).
* Routing: where the repair's incremental global route leaves an edge over
  capacity, the route stage routes every net again.
* Counting: long-wire repeaters count as repair buffers (434 in release 1.1's
  layout had been counted as logic).

3. Hand-off
-----------

``make views LAYOUT_RUN=98`` writes the views beside the final database, and
``make signoff`` adds the grid reports. ``views/manifest.tsv`` in the build
folder lists every file with its size, MD5 sum, the step that wrote it, the
layout run and the commit. The hand-off holds the files of release 1.1's list
below (section 3 of release 1.1), now from run 98's layout, with the GDS MD5
sum ac2f12811fb5b0bda9e375987cfb1b54. The LEF, the nine Liberty models and
the three SDC files are committed in ``views/``.

4. Known limitations
--------------------

* Setup slack is +0.427 ns against release 1.0's +0.697 ns. The read paths
  have +0.949 ns and more, and the margin is now set by the law table's
  entries across the die to the sequencer (+0.427 ns), the engine's four-way
  maximum (+0.449 ns) and the packer's output select (+0.467 ns), for which no
  change was tried.
* The repair buffers stayed at 12,387: the slew repair on the memory test's
  bus, the law table's entries and the ring's status, the long-wire repeaters
  and the ``scan_en`` tree set that count, not the read registers.
* Mutants 15 and 25 survive as explained survivors: the base reset
  synchronizer one edge early finds the packer and the result idle, and a
  stuck link of one compare's any-bit chain changes nothing that good memories
  return (runs/25_release_1_2.rst, section 2).
* The memory test's backgrounds leave bit pairs whose indices agree modulo 4
  with equal data, and STATUS gives no failing address (block specification,
  section 2.1).
* Spare cells are 0.4% of the cells, within 550 um of every cell.
* The GDS holds no metal fill. On run 98's GDS the kit's density deck finds
  Activ and Metal1 to Metal5 below the kit's global minimum of 35% (Activ
  31.0%, Metal1 27.4%, Metal2 18.6%, Metal3 23.1%, Metal4 22.4%, Metal5
  20.5%), which the chip's fill step must make up (integration notes, section
  10). DRC and LVS see the SRAMs as black boxes.
* The timing models are checked against the netlist at zero input slew and
  20 fF of load.
* The 24 beamformer inputs without function each drive a port buffer.

5. Rebuilding the release
-------------------------

From a clean checkout, with the tools of ``tools/README.rst`` installed, the
commands below rebuild and sign off the release. ``build/`` may be a link to
a folder elsewhere.

::

    make all THREADS=8                 # synthesis to GDS, run 98's layout
    make views LAYOUT_RUN=98           # views, model check and manifest
    make signoff CHECK_THREADS=8       # whole sign-off, power in three windows, own checks, grid reports
    make release CHECK_THREADS=8       # sign-off with the release bars

``make release`` alone builds the layout and the views first when ``build/``
is empty.

Release 1.1
===========

1. Release
----------

Release 1.1 adds a memory test of the fifteen SRAMs, the scan capture mode,
spare cells for metal-only changes and committed hand-off views, and it
removes the global-route overflow of release 1.0. Its layout is the one that
the scripts of commit 364a69e build, recorded as run 89
(runs/23_column_gaps.rst), with ``final.def`` MD5 sum
1e7f217166645ae2317b94cd1e7e6af6. Run 90 is the whole sign-off of that layout
with the power and drop runs of the acquisition and memory test windows and
the project's own checks (runs/24_release_1_1.rst). Runs 91 and 92 are ``make
release`` on that layout and on a clean clone of commit 7aead26 with
``build/`` empty, which rebuilt the same ``final.def``. The outline stays
1,906.56 um by 2,861.46 um. Release 1.0 stays buildable from commit ed4db5a.

The verdict of run 90 is ``SIGNOFF OPEN``: 30 checks passed. The default
mutant draw catches 25 of 30 mutants over all modules against the bar of 26,
and that row stands in ``signoff/pending`` (section 4), so the block is not
signed off.

2. Changes from release 1.0
---------------------------

The figures of release 1.0 (run 74) and release 1.1 (run 89's layout, run 90's
sign-off) are compared below.

=================================== ======================= =======================
Figure                              Release 1.0 (run 74)    Release 1.1 (runs 89, 90)
=================================== ======================= =======================
Placed cells, function              36,721                  41,823
  logic from synthesis              17,508                  18,957
  scan flip-flops                   7,266                   7,372
  repair buffers                    8,669                   11,915
  clock tree                        1,282                   1,551
  hold cells                        1,127                   1,498
  tie cells                         680                     336
  port buffers, antenna diodes      174, 0                  174, 5
Spare cells                         none                    208 (3,135 um2)
Cell area, function                 771,427 um2             826,330 um2
Starting utilization                52.1%                   52.5% (spares in)
Power, turnaround, typical          73.3 mW                 74.3 mW
Power, acquisition, typical         46.2 mW                 45.1 mW
Power, memory test, typical         none                    143.8 mW
Setup slack, func, slow             +0.697 ns               +0.345 ns
Setup slack, shift, slow            +22.32 ns               +20.04 ns
Setup slack, capture, slow          not timed               +20.04 ns
Hold slack, fast (every mode)       +0.122 ns               +0.116 ns
Drop at 1.25 x peak, typ / slow     0.39% / 0.49%           0.58% / 0.72%
Worst current share (Metal1 rail)   0.108 of 0.70 mA/um     0.133 of 0.70 mA/um
Global route overflow               9 and 60 edges          0 and 0
Mutants, default draw               27/30 and 19/20         25/30 and 18/20
Coverage, lines and branches        789/789, 382/382        956/958, 454/456
Verdict                             SIGNOFF PASS            SIGNOFF OPEN (mutants)
=================================== ======================= =======================

* Memory test: a March C- controller ``u_mbist`` drives every macro's BIST
  pins from a bus shared along each channel, compares the registered read
  data in four bit classes in each wrapper, and is started and read over the
  ring (MEMTEST, STATUS [38] to [54]). The test ends in a core reset, so the
  next scan starts from cleared slabs and a law table marked invalid
  (Interface specification, section 6.5; block specification, section 2.1).
* Scan capture: mode ``capture`` with its constraints, one clock capturing per
  pattern (integration notes, section 8.2), capture models at three corners.
* Routing: the column gaps are closed to vertical signals, each lane's
  registers are anchored in its channel, and the route stage stops on
  overflow (block specification, section 7.2; runs/23_column_gaps.rst).
* Spare cells: 16 clusters, 208 cells and 3,135 um2, counted apart from the
  function's cells (block specification, section 7.4).
* Views: the LEF, nine Liberty models and three SDC files are committed in
  ``views/`` and compared with the rebuilt ones by sign-off's rebuilt check.

3. Hand-off
-----------

``make views LAYOUT_RUN=89`` writes the views beside the final database, and
``make signoff`` adds the grid reports. ``views/manifest.tsv`` in the build
folder lists every file with its size, MD5 sum, the step that wrote it, the
layout run and the commit. The hand-off holds the following, described in the
integration notes, section 2.

* ``vvp.gds``, the layout, with the MD5 sum aa5cbc1cc0173d109816ae179acadb11
  for run 89.
* ``vvp.lef``, the abstract (committed in ``views/``).
* ``vvp.v`` (logical) and ``vvp_pg.v`` (with VDD and VSS, for the chip's LVS).
* ``vvp_func.sdc``, ``vvp_shift.sdc`` and ``vvp_capture.sdc``, the
  constraints of each mode (committed).
* ``vvp_MODE_CORNER.lib`` for the modes func, shift and capture and the
  corners slow, typ and fast, the timing models (committed).
* ``vvp_slow.spef``, ``vvp_typ.spef`` and ``vvp_fast.spef``, the parasitics
  of each corner, as the sign-off extracts them.
* ``vvp_model_check.rpt``, each model against the netlist's own timing.
* ``vvp_spare_cells.tsv``, every spare cell with its kind and location.
* ``reports/``, static drop and current at 1.25 times peak power, typical
  and slow corners.
* ``doc/west_pin_order.txt``, the west edge pin order.

4. Known limitations
--------------------

* Mutants: the default draw catches 25 of 30 over all modules, one under the
  bar of 26, and 18 of 20 in control logic. Survivors 5, 15 and 25 are in the
  memory test: the odd mask class stuck at 1 only rewrites ones in the last
  mask element, the base reset synchronizer one edge early finds the packer
  and the test idle, and one compare's any-bit chain sits behind the same
  sticky fail flag as its all-bit path. None changes what good memories show,
  and 21 and 28 are release 1.0's explained survivors. The row stands in
  ``signoff/pending``.
* The memory test's backgrounds leave bit pairs whose indices agree modulo 4
  with equal data, so a coupling fault between them inside one word is not
  targeted, and STATUS gives no failing address (block specification,
  section 2.1).
* Setup slack fell from +0.697 ns to +0.345 ns, and the repair buffers rose
  from 8,669 to 11,915, because routes between bands in the east column run
  through the spine once the column gaps are closed.
* Spare cells are 0.4% of the cells, within 550 um of every cell, since the
  outline leaves no more room under 52.5% starting utilization.
* The GDS holds no metal fill. On run 89's GDS the kit's density deck
  (``run_drc.py --density_only``, 22 minutes on two threads) found Activ and
  Metal1 to Metal5 below the kit's global minimum of 35% (Activ 31.0%, Metal1
  27.3%, Metal2 18.9%, Metal3 22.8%, Metal4 22.3%, Metal5 20.2%), which the
  chip's fill step must make up (integration notes, section 10). DRC and LVS
  see the SRAMs as black boxes.
* The timing models are checked against the netlist at zero input slew and
  20 fF of load.
* The 24 beamformer inputs without function each drive a port buffer.
* The other items of the README, section 2, which no check fails.

5. Rebuilding the release
-------------------------

From a clean checkout, with the tools of ``tools/README.rst`` installed, the
commands below rebuild and sign off the release. ``build/`` may be a link to
a folder elsewhere.

::

    make all THREADS=8                 # synthesis to GDS, run 89's layout
    make views LAYOUT_RUN=89           # views, model check and manifest
    make signoff CHECK_THREADS=8       # whole sign-off, power in three windows, own checks, grid reports
    make release CHECK_THREADS=8       # sign-off with the release bars

``make release`` alone builds the layout and the views first when ``build/``
is empty. The release bars allow nothing on the pending list, so with the
mutant row open it ends in SIGNOFF FAIL.

Release 1.0
===========

Release 1.0 (commit ed4db5a, layout of run 74) passed the whole sign-off with
setup +0.697 ns, hold +0.122 ns and 73.3 mW in the turnaround window, and the
release bars from a clean clone (run 75). ``git checkout ed4db5a`` and the
commands of that commit's release note rebuild it.
