.. ---------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and the tests that cover them
.. ---------------------------------------------------------------------------

======================================
Polka-VVP plan review
======================================

1. Scope
--------

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from the
plan and the requirements alone. Each finding below was worked through a concrete
case. The table gives the failing case, its severity, the fix (or the reason for
none), and the testbench run or flow run that covers it. Bench runs are named by
their ``+test`` plusarg.

2. First review
---------------

The findings of the first review are listed below.

===== ======== ============================================================ ============================================================== ==========================================
Row   Severity Failing case                                                 Fix                                                            Covered by
===== ======== ============================================================ ============================================================== ==========================================
D1    high     A flaw of 200 in scan N (word 402, byte 4) reappears in      Side and top accumulators take the four-way slab maximum;      bench ``test=raster``
               every later side column and top row, because the             only the end-view write-back takes the five-way maximum.
               accumulators took the five-way maximum with the end view.
D2    high     Macros power up random, a lane's first max-hold keeps a      512-cycle clear of all fourteen 512x64 macros after every      bench ``test=core_reset``; sign-off gatesim
               random 0xFF, a core reset in mid-sweep leaves half a slab    core reset release with ``s_axis_tready`` low, a clear-views   from random starts; four-state reset
               uncleared, and the law table can be stepped before it is     command, and a run bit that gates acquisition.                 simulation
               loaded.
D3    high     One 10 um TopMetal2 strap per tap drops about 57 mV across   TopMetal2 straps over the core at about half the layer,        sign-off drop check; own drop and EM
               1,890 um against 21.6 mV allowed at 1.25 times peak power.   TopMetal1 at about 40%, taps of at least 30 um, drop budget    script at 1.25 times peak power
                                                                            shared between layers (Block specification, section 8).
D4    medium   Slab wrappers inside the gated lanes miss word 0 of the      Macro wrappers, their registers and address muxes are never    every turnaround in the bench and in
               sweep; end-view wrappers inside the gated engine cannot      behind a unit's clock gate.                                    sign-off gatesim, gate cells simulated
               serve a dump during acquisition.
D5    medium   A dump running when a scan ends either tears the frame or    The dump reads only outside sweeps, pauses for a sweep and     bench ``test=dump``
               pushes the turnaround to about 2,080 cycles.                 resumes, and every dump packet carries the scan count.
D6    medium   With ``m_axis_tready`` low for longer than a scan, scan N's  One-scan output buffer; rows that find it occupied are         bench ``test=dma``
               rows are overwritten by scan N+1's sweep unless              dropped and counted in STATUS; acquisition never stalls.
               acquisition stalls.
D7    medium   Slot from position minus origin: moving the origin from 0    Slot is the position's low eight bits, the origin only tests   bench ``test=window``, ``test=slots``
               to 45 relabels every row and merges position 256 into        the window, and slots brought into the window are cleared
               position 211's row.                                          before use.
D8    medium   After a core reset alone the ring's shadow keeps origin      The ring replays its shadows after a core reset before         bench ``test=core_reset``,
               100 while the core uses 0; two law writes sent during the    ``s_axis_tready`` can rise, and marks a write not taken        ``test=ring_reset``, ``test=registers``
               reset lose one.                                              while the handshake is busy or the core is in reset.
D9    medium   Spine 300 um plus two 784.48 um columns leave 21 um for      Columns take fixed 10 um gaps and the spine the rest, at       floorplan check in CI
               all gaps and halos.                                          least 220 um, or the outline widens.
D10   low      Macro input hold at the slow corner (about 0.9 ns on         Each macro's clock pin leads its register rows by 0.3 to       clock tree stage and the project's clock
               ``A_ADDR`` and ``A_DIN``) costs about 4,200 delay cells.     0.5 ns by design.                                              tree check (lead at every macro)
D11   low      The lane's write register still holds a byte of the last     Forward only when the previous sample used the immediately     bench ``test=raster``
               scan, and forwards it past the clear into the next scan.     preceding slot; disabled at each turnaround.
D12   low      At 6 pixels a cycle the word-based sweep still takes two     ``MERGE_PIXELS`` takes only 8 and 4, checked at elaboration.   bench ``test=workload`` prints
               cycles a word, about 12,600 pixel-cycles against 8,800.                                                                     ``merge_pixels``
D13   low      Stream outputs and the reset path have no delay in shift     Every port has a delay in both modes.                          ``signoff run --early`` in CI
               mode, and ``scan_out`` none in functional mode.
===== ======== ============================================================ ============================================================== ==========================================

3. Second review
----------------

The cases of the second review are listed below.

===== ======== ============================================================ ============================================================== ==========================================
Row   Severity Failing case                                                 Fix                                                            Covered by
===== ======== ============================================================ ============================================================== ==========================================
R1    medium   A dump packet with scan count N stalls after three beats,    Each row is read whole, with its scan count, into a packet     bench ``test=dump``
               the next sweep merges scan N+1, and the rest of the packet   buffer before its first beat is sent, and read again if a
               carries scan N+1 under count N.                              sweep or clear starts during the fill.
R2    medium   A core reset just after a law-table write edge can corrupt   The law table is treated as lost after every core reset:       bench ``test=core_reset``, ``test=law_valid``
               the entry inside the macro's hold window, and only shadows   STATUS reports it invalid, the ring clears its run shadow,
               are replayed, so acquisition may use a wrong law.            and acquisition waits for a full reload and a new run bit.
R3    medium   A ring reset just before the core captures an accepted       The held address and data of both handshake directions are     bench ``test=ring_reset``
               transfer clears the held bits at different times, so the     outside the functional reset and stable through the minimum
               core writes a mixture. Status to the ring has the same       reset length.
               fault under a core reset.
===== ======== ============================================================ ============================================================== ==========================================

4. Findings of the implementation
---------------------------------

Findings made while the design was built are listed below.

===== ======== ============================================================ ============================================================== ==========================================
Row   Severity Failing case                                                 Fix                                                            Covered by
===== ======== ============================================================ ============================================================== ==========================================
I1    medium   At 8 pixels a cycle slab half 0 reads word 2a while half 1   The engine drives one sweep address for each slab half.        every turnaround in the bench
               clears word 2a-1 in the same cycle, so one shared sweep
               address cannot serve both halves.
I2    low      A law of one or two beats arrives before the single-port     None in the design. The minimum law length of three beats,     bench ``test=raster``,
               law table has delivered its group's four entries (six        and three beats after a header inside a scan, are stated in    ``test=random``
               cycles), so the source is stalled.                           the Interface specification, section 3.2.
I3    low      A header inside a scan left the running laws active, so      The sequencer ends the running laws at a header.               bench ``test=raster``
               samples up to the next law start landed at the old laws'
               next positions.
I4    low      Scan chains that end on a data flop without reset leave      Chains are stitched to end on a flop with a functional         own reset-X simulation on the placed
               ``scan_out`` unknown after reset in functional mode.         reset.                                                         netlist
I5    medium   On the routed netlist ``scan_out`` shows each chain's last   The scan stage gates every ``scan_out`` with ``scan_en``.      sign-off gatesim, bench check of
               flop in functional mode, where the Interface specification                                                                  ``scan_out`` in every run
               promises 0, so every gate-level run failed.
I6    low      Long nets into macro inputs kept slow edges after repair     Each ECO round buffers every macro input over 0.30 ns of       sign-off electrical check
               (1.24 ns against 0.60 ns at ``A_DIN[28]`` of a top-view      slew at the slow corner beside the pin.
               macro), since sign-off reads them heavier than the flow.
I7    medium   The three 237 um gaps between the backs of the bands held    The backs stand 10 um apart and the channels take the rest;    run 16, global route overflow 0
               logic that reached its pins only over the macros; global     the empty upper slot of band 4 east and the space under the
               routing left 198 gcell edges over capacity.                  law table are blocked (Block specification, section 7.2).
I8    medium   Rail-to-TopMetal1 via stacks as wide as the 10 um straps     Stacks two cuts wide (Block specification, section 8.2).       run 16, global route overflow 0;
               closed every Metal2 to Metal5 track under the straps, 40%                                                                   own drop and EM script
               of the core, so the spine overflowed vertically.
I9    low      2,422 scan links crossed between clock-gate branches, and    Each strip is stitched clock gate by clock gate; the tree      run 16 record, hold cell count
               the branches stood up to 0.1 ns apart, so hold repair        brings every band and gate branch within about 20 ps of one
               added 6,397 cells, most on scan inputs and on the merge to   target (Block specification, section 9).
               output-buffer registers.
I10   low      A core that reported ready before its shadows were replayed  The replay is complete when the core takes the replayed        bench ``test=ring_reset`` (replay after a
               went unseen: the specification did not say when the replay   CONTROL, and writes are not taken during the replay after      late ring release)
               is complete, nor what a ring reset alone does to writes.     either reset, as the Interface specification states in
                                                                            sections 6.2, 6.3 and 7.2.
I11   low      With the routed clock wires the lanes' fold registers, which The ECO stage measures each macro's lead on the extracted      own clock check with sign-off's
               drive the slab macro addresses, were clocked up to 0.13 ns   wires, less the 0.025 ns by which its extraction reads leads   parasitics, run 28
               later than the tree stage estimated, and six macros led      longer than sign-off's, and sets a macro that comes within
               their registers by up to 0.566 ns against the 0.5 ns bound   0.01 ns of either end by its leaf clock buffer and lead cells
               of D10.                                                      (Block specification, section 9).
I12   low      The ECO round took the 15 fixed macros for new cells, so it  Fixed instances stand in the round; 452 nets are rerouted.     run 23, ECO summary
               removed and rerouted the wires of all their nets, 4,690 nets
               for 248 new cells.
I13   low      Cells of the outer rows, the rails on the north and south    The core stands one row and one site inside the frozen outline run 28, GDS extent equal to the outline
               edges and their via stacks reached up to 0.63 um past the    (Block specification, section 7.1). Alone, that moved the
               outline (TopMetal1), beyond the abstract.                    packer's clock branch 56 ps late on the routes and added 1,447
                                                                            hold cells (run 25), so the tree is now balanced on a global
                                                                            route.
I14   low      Peak power was taken from the turnaround window alone, by a  A second power run measures the acquisition window, and the    run 24, ``make signoff``
               count of macro accesses, and acquisition was never measured. grid check takes the heavier window.
I15   low      A view clear that reaches the core between a scan's last     None in the design. A clear whose frame passes within three    bench ``test=window``, clears at 22
               beat and the start of its sweep runs after the sweep, where  clk_ring cycles of a scan's last beat may run before or after  offsets around a scan's end (run 35)
               the specification said that a due sweep waits for a clear.   that scan's sweep (Interface specification, section 6.4).
I16   low      After a ring reset alone a STATUS read returned 0 for a core None in the design. A STATUS read whose byte 1 arrives at the  bench ``test=registers``, a read at the
               that stayed ready, and the specification set no bound on how eighth clk_ring edge after the release, or later, returns a    eighth edge
               long the copy stays stale.                                   copy and not 0, and the lag rule holds from the edge that the
                                                                            Interface specification gives in section 6.2 (row Z1).
I17   medium   The law table's read registers stood 700 to 1,500 um north   Every macro's read registers are held in six rows in front of  run 74, law table read +1.887 ns,
               of the macro, and buffers on that wire made its read the     its pins, and the next stage carries the distance. The law     and the sign-off slack check
               block's worst path, +0.236 ns at the slow corner (run 53),   table stays in band 4 (Block specification, sections 6 and
               although the macro gives its data a nanosecond before the    7.2).
               slab macros.
I18   low      The ECO stage set the macro leads on its own extraction less The ECO stage extracts with OpenROAD, one file a corner with   own clock check with sign-off's
               a fitted 0.025 ns, and lane 1's upper slab ended at 0.483 ns sign-off's scale, and reads each clock midway between its      parasitics, run 74
               against the 0.5 ns bound. The router's extraction read 2.6%  early and late arrival at the slow corner, as the clock check
               more wire capacitance than OpenROAD's (7% on clock nets),    does. On run 28's layout both read the same 15 leads. It keeps
               the stage left out sign-off's 1.12 capacitance scale at the  every macro 0.03 ns inside the band (Block specification,
               slow corner, and it read late arrivals without derates.      section 9).
I19   low      2,463 of the 38,387 placed cells were tie cells, one for     Up to eight BIST data, mask and address pins within 45 um of   run 74, 680 tie cells; sign-off
               each constant pin, most on the SRAMs' BIST inputs.           one macro share a tie cell, and the shared nets are held from  fanout and antenna checks
                                                                            later repair. Enables, clocks, A_DLY and the law table's write
                                                                            mask keep their own (Block specification, section 7.2).
I20   low      Balanced at the slow corner, the packer's output-buffer      That branch is aimed 0.25 ns before the others, and the tree's run 74, 1,127 hold cells; sign-off
               branch reached its registers 0.15 ns after the merge branch  lead target is 0.38 ns, so the ECO stage moves fewer leads     hold at the fast corner
               at the fast corner, and the 1,536 direct paths from the      (Block specification, section 9).
               accumulators took 1,321 hold cells (run 70).
I21   medium   The views' SPEF and timing models came from one extraction   Each corner's SPEF is OpenROAD's extraction with sign-off's    ``make views`` in run 74; case
               without corner scale, so the slow and fast models carried    capacitance scale, shift-mode models are added, and the views  ``model_slow_as_fast``
               the same wires and were up to 0.36 ns off the block's own    target compares every model with the netlist timed by OpenSTA
               timing.                                                      within 20 ps (Integration notes, section 2).
===== ======== ============================================================ ============================================================== ==========================================

5. Release 1.1 review
---------------------

Release 1.0 was read as a chip team reads a block before tapeout, and the plan
for release 1.1 was read against the requirements. The findings are listed
below. Rows M1 to M5 are the cases worked through the plan before the RTL was
written.

===== ======== ============================================================ ============================================================== ==========================================
Row   Severity Failing case                                                 Fix                                                            Covered by
===== ======== ============================================================ ============================================================== ==========================================
N1    high     No test reaches the fifteen SRAMs, 40% of the die: the       A March C- controller tests all fifteen macros at 120 MHz      bench ``test=law_valid``; six planted
               wrappers tie the BIST inputs inactive.                       through their BIST pins, started and read over the ring        faults in sign-off's faults check
                                                                            (Interface specification, section 6.5).
M1    high     After a memory test the law table holds March data while     A start is taken only with run clear and the core idle, writes bench ``test=law_valid`` (scan after a
               law-table-valid stays 1 and run set, so the next scan steps  are refused during the test, and the test ends in a core reset test), ``test=registers`` (refused
               the lanes from March patterns.                               of every unit but the packer and the result.                   starts), ``test=core_reset``
M2    high     A multiplexer on every functional pin and a comparator on    The BIST pins take a bus shared along each channel, the        floorplan check in CI (52.5% at most); run
               every macro take about 52,000 um2, 53.3% starting            compare works on four bit classes, and the first failing       89: 52.44% and spares 3,135 um2
               utilization against the 52.5% that the outline allows.       address was dropped (Block specification, section 2.1).
M3    high     ``A_DOUT`` is timed only from ``A_CLK``, so a BIST clock pin ``A_BIST_CLK`` is on the leaf net of ``A_CLK``, and the memory own clock check, ``bist clock`` items;
               balanced as a sink of its own would take the read's lead     enables stay low for a cycle around each change of             case ``macro_bist_clock_cut``
               away unseen and bring back the input hold repair.            ``A_BIST_EN`` (Block specification, section 2.1).
M4    medium   The bench holds its twelve runs near its 40 s, and on good   The whole test runs inside ``test=law_valid`` with the         sign-off's bench and faults checks
               memories the fail logic's faults stay unseen.                diagnostic bit on a 512x64 macro and the law table; six memory
                                                                            faults are planted as sign-off faults.
N2    medium   A test of all fifteen macros at once may draw more than the  The bench brackets the test with ``memtest_from_ns`` and       power and drop runs in the memory test's
               turnaround, the grid's peak case.                            ``memtest_to_ns``, and the grid checks take the heaviest of    window (run 90)
                                                                            the three windows.
N3    medium   No constraint times scan capture, and a hold miss there      Mode ``capture``: both clocks at 20 MHz, ``test_mode`` 1,      sign-off slack in mode capture; capture
               fails every pattern that crosses it.                         ``scan_en`` 0. One clock captures per pattern, so the          models in the model check
                                                                            crossings keep their functional bounds (Integration notes,
                                                                            section 8.2).
N4    medium   The repaired global route of run 74 left 60 gcell edges over The gaps are closed to vertical signals beside the macros,     route stage, overflow 0 (runs 77 to 89);
               capacity, all in the 10 um column gaps, taken by routes      each lane's registers are anchored in its channel, and the     record 23
               between the east channels of two bands.                      route stage stops on overflow (Block specification, section
                                                                            7.2).
N5    low      The layout had no spare cells, so a logic fix after tapeout  16 clusters of ten spares and three tie cells, within 550 um   floorplan check, ``spare cells`` and
               needs new base layers.                                       of every cell, kept through repair and listed in the views     ``spare reach``; case
                                                                            (Block specification, section 7.4).                            ``floorplan_spare_resized``
M5    medium   The views were built but not committed, so the release run   LEF, Liberty and SDC are committed without dates or banners    sign-off's rebuilt check in the release
               had nothing to compare, and a committed manifest could never and named in ``[[rebuilt]]``; the manifest, netlists, GDS and  run; case ``view_tool_named``
               match its rebuild.                                           SPEF stay build products.
===== ======== ============================================================ ============================================================== ==========================================

6. Review of release 1.1
------------------------

Release 1.1 was read as landed, with its memory test RTL, specifications,
constraints and run records. No flow was run for this review. The findings are
listed below.

===== ======== ============================================================ ============================================================== ==========================================
Row   Severity Failing case                                                 Fix                                                            Covered by
===== ======== ============================================================ ============================================================== ==========================================
X1    high     A 512x64 or 64x64 macro whose bit-write mask lets a write    The second mask element writes ~B1 under mask ~B1, so every    sign-off's faults check: mask faults in an
               through in an odd class (bit i, i mod 4 = 1 or 3) passes the mask element writes the inverse of the held value into the     odd and an even class of both macro kinds,
               test: the second mask element wrote ones over odd bits that  classes that it masks (Interface specification, section 6.5;   the odd ones missed on the 1.1 RTL (run
               already held one. In function the same defect corrupts the   Block specification, section 2.1). The wrappers, the compare   93) and all caught (run 97); default
               byte beside a lane's masked write.                           and the function's paths are unchanged.                        mutant draw 26 of 30
X2    medium   The worst setup path of release 1.1, lane 3's slab read      Stage by stage the loss is the wire from the pin to the        route stage with overflow 0 and the whole
               A_DOUT[42] to read_data[42], fell from +1.020 ns in release  register: the class compares drew the registers up to 500 um   sign-off (runs 98 and 99); run record 25
               1.0 to +0.345 ns, and the run record put it on routes        along their strip, with two buffers on the way. Each read
               between bands, while the path runs only from the macro pins  register now starts fixed in front of its pin (Block
               to the read registers.                                       specification, section 7.2).
===== ======== ============================================================ ============================================================== ==========================================

7. Findings after release 1.2
-----------------------------

Release 1.2 was read against the interface specification, and its bench and
layout flow were taken through cases of their own. The findings are listed
below. Rows Y4 to Y6 came up in the layout runs of release 1.3.

===== ======== ============================================================ ============================================================== ==========================================
Row   Severity Failing case                                                 Fix                                                            Covered by
===== ======== ============================================================ ============================================================== ==========================================
Y1    high     Two view clears in consecutive frames, then a short scan     A clear requested before a scan ends runs before its sweep,    bench ``test=dump``, failed on the 1.2
               whose tlast comes while the first clear runs: the second     one requested after it runs after the sweep, and one that      RTL and passes (run 107); whole
               clear ran after the sweep and wiped the scan from the end    meets a running or waiting clear with no scan end between is   sign-off (run 108)
               view and its top-view slot. Any clear pending when a later   merged into it (Interface specification, section 6.4; Block
               scan's sweep became due did the same.                        specification, section 5.1).
Y2    medium   The turnaround check took the merge width from the first     The width comes from the package ``vvp_config``, which the     case ``turnaround_long_at_8`` (fails with
               turnaround, so at ``MERGE_PIXELS`` = 8 a turnaround of       RTL and the bench both read, and a turnaround next to a clear  1,619 cycles against 1,100, run 107);
               1,600 cycles passed against 2,200 and counted as 4 pixels    is bounded by what section 4.3 of the Interface specification  bench ``test=workload`` and ``test=dump``
               in the throughput goal. Next to a clear it allowed a fixed   allows.
               2,800 cycles at either width.
Y3    low      Four statements of the interface specification were false    The text was corrected to the design and the eight points      documents only; the bench of run 107
               of the RTL (STATUS [36], the ring reset's replayed ORIGIN,   were closed (Interface specification, sections 2, 3.2, 5.2,    follows them
               the law write stall, STATUS in a core reset) and eight       6.1 to 6.4 and 7.2).
               points were left open.
Y4    low      An antenna diode on a clock-gate branch net that fed eight   The gates are shared evenly among the fewest branch buffers    project's clock check (run 108)
               gates gave it nine pins, over the library's fanout limit.    of at most seven (Block specification, section 9).
Y5    low      The flow timed ``scan_en`` at the functional clock into      In the flow's view only, paths from ``scan_en`` get the shift  run 105 and run 106, 12,072 repair
               every scan flop and clock gate, and the repair spent up to   period of six clk_core periods; sign-off holds ``scan_en``     buffers
               3,709 buffers to speed up a tree whose changes never meet    constant in every mode (Block specification, section 9).
               a clock edge.
Y6    medium   A gated branch with no balance cell ended 0.15 ns early      The ECO stage adds up to three balance cells in front of a     project's clock check (run 108)
               once routed, and lane 2's macro leads spanned 0.301 to       gate that is still early (Block specification, section 9).
               0.510 ns against the 0.3 to 0.5 ns band.
===== ======== ============================================================ ============================================================== ==========================================

8. Findings after release 1.3
-----------------------------

Release 1.3 was read again against the interface specification: the ring
node's status handshake through a ring reset, worked edge by edge, and a view
clear requested while the core clears its macros after a reset. The findings
are listed below.

===== ======== ============================================================ ============================================================== ==========================================
Row   Severity Failing case                                                 Fix                                                            Covered by
===== ======== ============================================================ ============================================================== ==========================================
Z1    low      A scan whose turnaround ends inside a ring reset alone:      None in the design. The core keeps its status request raised   documents only; no bench case changes the
               STATUS reads whose byte 1 arrives at the eighth to eleventh  through the ring reset, so the node's first handshake after    status inside a ring reset
               clk_ring edge after the release show the scan count from     the release takes the status loaded before it and only the
               before that turnaround and [35] set, at the tenth and        second renews the copy. The Interface specification gives the
               eleventh edges ten or more edges after the change. The       edge from which the lag rule holds after a ring reset, and
               specification said that STATUS returned the copy again from  states that its edge counts from a reset pin or across the
               the eighth edge.                                             clocks are those of the RTL (sections 2 and 6.2).
Z2    low      A view clear requested after a core reset, while the core    None in the design. That clear leaves the views at 0 and ends  documents only; no bench case requests a
               cleared its macros, was covered by that clear and never set  before the core is ready, no scan is accepted before then, and clear while the core clears its macros
               STATUS [37], where the specification said that [37] is set   a dump reads no row of the end view before it ends. The
               from every request until the last clear has ended.           Interface specification states the case in section 6.4.
===== ======== ============================================================ ============================================================== ==========================================
