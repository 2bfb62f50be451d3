.. ---------------------------------------------------------------------------
.. plan.rst : block specification, floorplan, clocking and power
.. ---------------------------------------------------------------------------

=====================================
Polka-VVP volumetric view projector
=====================================

Block specification
===================

1. Design
---------

Polka-VVP is the volumetric view projector of the weld inspection ASIC. The
64-element beamformer forms four focal laws per shot and delivers their envelope
samples on a 64-bit AXI4-Stream, four 16-bit samples a beat and one beat every
two cycles. The block rasterizes each law into its own slab copy of the
inspected volume (64 index columns by 128 depth rows of 8-bit amplitude). After
each sectorial scan it merges the four copies into a persistent end view, a
256-position top-view window and a side-view column, and sends the results to
the frame DMA on a second 64-bit AXI4-Stream.

The block is one flat level, `vvp`, on IHP SG13G2 at 120 MHz, with 15 SRAM
macros. What is seen at the ports and registers is specified in the Interface
specification, which this document does not repeat.

2. Units
--------

The block contains the units below. The macros are the kit's single-port
RM_IHPSG13_1P_512x64_c2_bm_bist (fourteen) and RM_IHPSG13_1P_64x64_c2_bm_bist
(one), each behind a wrapper that drives the BIST inputs from the memory test
bus (section 2.1), ties ``A_DLY`` to 1 and registers the read data at the
macro's pins.

============== =================== ======================================================== ==========================
Unit           Instance            Function                                                 Macros
============== =================== ======================================================== ==========================
Law sequencer  u_seq               stream input, scan header, law table, issue to lanes      law table (64x64)
Lane x4        u_lane0 to u_lane3  position stepping, back-wall fold, read-max-write          two 512x64 slab halves each
Engine         u_proj              sweep, four-way maximum, views, clears, dump reads       end view 2, top view 4
Packer         u_pack              output buffer, packets on m_axis                          none
Ring           u_ring              ring node, shadows, handshakes to clk_core               none
Memory test    u_mbist             March C- sequence, test bus, result registers            all fifteen, through wrappers
============== =================== ======================================================== ==========================

``MERGE_PIXELS``, set in the package ``vvp_config`` that the RTL and the
testbench both read, takes 8 or 4 and sets the engine's width. The sweep reads
whole 64-bit words, so a width between the two would cost the area of the wider
engine at the speed of the narrower one, and elaboration rejects it. The block
is built at 4, which came nearer the planned 31,000 placed cells (35,121
against 36,211 at 8 in the same flow) and gives a turnaround of 2,092 cycles,
8,368 pixel-cycles against the bound of 8,800. At 8 the bench measures 1,060
cycles, 8,480 pixel-cycles.

The 31,000 placed cells of the first plan were an estimate made before
synthesis. The planned size is now the measured one at ``MERGE_PIXELS`` = 4,
about 41,800 placed cells without fill, decap and spare cells, broken down in
the table below as the ECO stage counts them (run 106 of release 1.3, against
run 98 of release 1.2, run 89 of release 1.1 and run 74 of release 1.0). The
synthesized netlist holds 28,223 cells (27,188 in release 1.0), 7,373 of them
flip-flops. The 208 spare cells (section 7.4) stand apart from these counts.

=========================== ========== ========== ========== ========== ==========================================
Origin                      Run 74     Run 89     Run 98     Run 106    Content
=========================== ========== ========== ========== ========== ==========================================
Logic from synthesis            17,508     18,523     18,467     18,441 gates, clock gates and synthesis buffers
                                                                        that remain
Scan flip-flops                  7,266      7,372      7,372      7,373 every flip-flop, as sg13g2_sdfrbp_1
Port buffers                       174        174        170        169 one at each port that switches, and the
                                                                        scan outputs
Repair buffers                   8,669     12,349     12,387     12,072 slew, load, fanout, long-wire and setup
                                                                        repair
Clock tree                       1,282      1,551      1,336      1,307 trunk, branches, leaves, balance and lead
                                                                        cells
Hold cells                       1,127      1,498      1,662      2,041
Tie cells                          680        336        336        336 release 1.0: shared on the BIST pins; now
                                                                        A_DLY and the constant write masks of five
                                                                        macros
Antenna diodes                       0          5          4          7
SRAM macros                         15         15         15         15
Total                           36,721     41,823     41,749     41,761
=========================== ========== ========== ========== ========== ==========================================

Until release 1.2 the ECO stage counted the 434 repeaters that the long-wire
repair inserts in run 89 as logic, so that run's column is counted again here
by the rule of run 98. The repair buffers grew most in release 1.1, by their
reason and the unit that they serve (run record "Release 1.2: write-mask faults
and the read path", section 4). Slew repair rose from 357 to 1,919 buffers,
most of them on the memory test's bus, which runs along every channel, on the
law table's entries and on the ring's status, which now crosses from the spine
to the north edge. Long-wire repeaters (430) are new, since routes between
bands in the east column run through the spine (section 7.2). Setup repair rose
by 1,161. Putting the read registers at their pins removed the 382 buffers on
the macros' data outputs but not the total, which is set by these long nets.

2.1 Memory test
~~~~~~~~~~~~~~~

Release 1.1 adds a memory test of all fifteen macros at 120 MHz, whose
outcome at the ports and registers is given in the Interface specification,
section 6.5. The controller ``u_mbist`` runs in the clk_core domain behind its
own clock gate, which is enabled from the start to the end of the test. It is
placed in the spine opposite bands 3 and 4 and drives one test bus from
registers. The bus runs along every channel and is shared by all macros, so no
multiplexer stands on a functional pin. Each wrapper connects the bus to its
macro's BIST pins as listed below.

======================= ===================================================
Macro pin               Driven by
======================= ===================================================
``A_BIST_CLK``          the wrapper's clock, the same net as ``A_CLK``
``A_BIST_EN``           bus enable
``A_BIST_MEN``          bus memory enable (law table: its own enable)
``A_BIST_WEN``          bus write
``A_BIST_REN``          bus read
``A_BIST_ADDR``         bus address (law table: bits 5 to 0)
``A_BIST_DIN[i]``       data class i mod 4
``A_BIST_BM[i]``        mask class i mod 4
``A_MEN``               functional enable, forced low by the bus hold
======================= ===================================================

The controller drives each element of the Interface specification, section
6.5, as the four class values below, in which bit c stands for the bits i with
i mod 4 = c. The law table's enable is set only at addresses 0 to 63. The test
runs 20 elements, one operation a cycle, 17,408 cycles in all.

============ ====================== =============== ======================
Elements     Write data             Write mask      Expected read
============ ====================== =============== ======================
1 to 6       4'hA or 4'h5           4'hF            4'hA or 4'h5
7 to 12      4'hC or 4'h3           4'hF            4'hC or 4'h3
13 to 18     4'h0 or 4'hF           4'hF            4'h0 or 4'hF
19           4'hF                   4'hA            4'hA
20           4'h5                   4'h5            4'hF
============ ====================== =============== ======================

In both mask elements the masked classes are written with the inverse of
what they hold, so a mask bit that lets a write through changes its cell and
fails the next read. Element 20 wrote 4'hF until release 1.2, which left the
odd classes, already 1, written with 1 under a mask of 0.

The kit's Liberty times ``A_DOUT`` only from ``A_CLK``. ``A_BIST_CLK`` carries
only the setup and hold of the BIST inputs, and ``A_BIST_EN`` has no timing
check at all. ``A_BIST_CLK`` is therefore the same net as ``A_CLK``, so it takes
the same leaf and keeps the lead of section 6, and a read in test mode is timed
by the ``A_CLK`` arc into the read register as in function. The read register
and its path from ``A_DOUT`` are unchanged, and only its load enable also takes
the bus read. Because ``A_BIST_EN`` is unchecked, its changes are kept away
from every macro operation: a hold register forces the functional ``A_MEN`` low
from one cycle before ``A_BIST_EN`` rises to one cycle after it falls, and the
controller issues no BIST operation in the cycle on either side of a change.

Each wrapper compares its registered read word. For each class it forms the AND
and the OR of the class's sixteen bits, and the class fails when the expected
value (inverted for the diagnostic macro) is 1 and the AND is 0, or is 0 and
the OR is 1. A read on the bus in cycle t has its word in the read register in
cycle t + 2, so the controller delays the expected classes and the compare
enables by two stages. The wrapper's fail signal reaches the controller in the
same cycle, where it sets the macro's sticky fail flag. This path
(read register, two gate levels of the class trees, select, the wire to the
spine and the flag) has the whole cycle.

At the end the controller drops the bus enable and hold and requests a core
reset for 32 cycles. The request enters the data input of the core reset
synchronizer, so the reset asserts and releases on clock edges and every
functional unit sees an ordinary core reset. The packer and the test result
keep a second synchronizer on ``rst_core_n`` alone, and the drop count takes the
functional reset. In test mode the request is blocked, since the tester drives
the resets. The ring node sees the reset through ``core_running`` and replays
its shadows as after any core reset.

The cycles from the edge at which the ring crossing accepts the start are
listed below.

=============================================== ===========
Event                                           Cycle
=============================================== ===========
start decoded and taken by the controller       2
hold raised, then ``A_BIST_EN`` raised          2 to 3
first operation at the macros                   5
last operation at the macros                    17,412
functional core reset asserted                  17,416
result done, request released                   17,446
functional core reset released                  17,448
core ready (512-cycle clear)                    17,961
=============================================== ===========

The ring node refuses a start unless run is clear in its shadow and its
STATUS copy shows the core ready and idle. The copy must be taken at least
five clk_ring edges after the last transfer to the core. A status request that
the node sees first at edge X was raised in clk_core after edge X - 3, so such
a copy was loaded after the transfer took effect. A change in the core reaches
the copy with the lag that the Interface specification gives in section 6.2, so
a start 16 cycles after the last write taken finds a renewed copy. From a taken
start the node refuses every write until it sees the core reset, and it also
refuses writes while its copy shows the test running, which covers a ring
reset inside a test. STATUS grows to 55 bits, so the held status of both
handshake directions grows by 17 bits. Both sides now load behind a clock gate
in place of a load multiplexer.

The area is derived cell by cell in the table below, with every flip-flop
counted as sg13g2_sdfrbp_1 (68.9 um2), and set against the synthesized
netlist. A wrapper's compare takes 40 nand4 and nor4 cells for the class trees
(436 um2), four xor2 for the expected classes (58), four class selects (65), the
OR and enable (18), the read register's enable or2 (9) and the hold gate on
``A_MEN`` (7).

=================================================== =========== ============
Part                                                Derived um2 Netlist um2
=================================================== =========== ============
compare, fifteen wrappers of 593 um2                      8,895
controller, 64 flip-flops                                 4,410        4,410
controller, counters, decode, invert select, gate           900
ring, 40 flip-flops                                       2,756        2,756
ring, two gates and refusal less 76 load muxes             -340
base reset synchronizer, 2 flip-flops                       138          138
bus buffers (240 loads on each class line)                  730
total                                                    17,489       17,979
=================================================== =========== ============

The ring's flip-flops are the 17 new held status bits on each side of the
handshake, the write lock, the four freshness bits and the start pulse. The
controller's are the sequence (21), the bus registers (10), the compare
alignment (12), the result (16) and the diagnostic select (5).

The netlist holds 700,003 um2 of cells against 682,024 um2 for release 1.0,
which puts the starting utilization at 52.44% of the fixed core and leaves
about 3,200 um2 under the 52.5% limit for the spare cells (section 7.4). A
first failing address in STATUS was dropped for that room. It took 45
flip-flops (the address's two alignment stages, its register and nine held
status bits on each side of the handshake), 2,756 um2 in the netlist, while
the fail bits already name the failing macro.

3. Clocks, resets and modes
---------------------------

The block has two asynchronous clock domains and two modes, listed below.

========== ============= ============= ====================
Clock      Func period   Shift period  Uncertainty (hold/setup)
========== ============= ============= ====================
clk_core   8.333 ns      50 ns         50 / 250 ps
clk_ring   40 ns         50 ns         50 / 250 ps
========== ============= ============= ====================

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0, and mode ``shift`` holds
both at 1 with both clocks at 20 MHz. Each domain has its own active-low reset,
asserted asynchronously and released by a two-stage synchronizer in that domain,
which test mode bypasses. Configuration, law writes and the replay after a core
reset cross to clk_core over one request and acknowledge handshake with held
data, and status returns the same way. The held data flops of both directions
have no functional reset, so a transfer that has been accepted is captured
intact even when the sending domain is reset at that moment.

The minimum reset length of 160 ns (four clk_ring periods) covers the two-stage
synchronizer of the other domain (two clk_ring periods at most for a core reset
to be seen by the ring), one further period to drop a pending request, and one
period of margin.

4. Lane pipeline
----------------

Each lane receives one sample every two cycles. Its macros read only on one phase
of the free-running slot phase and write only on the other. The table below gives
the macro port and registers at each edge for sample k.

======== ===================================== =============================================
Edge     Macro port of the addressed half      Registers
======== ===================================== =============================================
2k       read for sample k
2k+1     write for sample k-1                  read register takes the word of sample k
2k+2     read for sample k+1                   write register takes byte and mask of sample k
2k+3     write for sample k
======== ===================================== =============================================

Sample k+1 is read before sample k is written. When both address the same byte
and sample k used the immediately preceding slot, the compare takes the write
register's byte in place of the read register's (same-word forward). The forward
is disabled at every turnaround, so a byte from before a clear never returns.
The path from the read and write registers through byte select, forward, compare
and byte merge back into the write register is one cycle and cannot be
pipelined, because the next sample's read already follows in the next slot.

5. Turnaround
-------------

5.1 Sweep
~~~~~~~~~

At the end of a scan the engine sweeps the 1,024 slab words in order. At 8
pixels a cycle, word w is read in cycle w from the four lanes' slab half of
parity w[0] and from the end-view half of that parity, so each macro alternates
read and write. Each slab word is cleared by a masked write in the next cycle of
its macro. The four-way slab maximum feeds the top and side accumulators, and
only the end-view write-back takes the five-way maximum with the old end-view
word, after a fixed odd pipeline delay. After the sweep the eight top-view words
of the scan's slot are read, merged and written back, and the rows pass to the
packer's one-scan output buffer.

A view clear and a sweep never overlap, since both write the end view. The
engine keeps two clear requests apart: one made before the pending scan ended,
which it serves ahead of that scan's sweep, and one made after it, which waits
until the turnaround ends. A request that meets a running or waiting clear with
no scan ended in between is merged into it, because nothing else writes the
views before that clear ends (Interface specification, section 6.4).

5.2 Cycle budget
~~~~~~~~~~~~~~~~

The turnaround is bounded as follows at 8 pixels a cycle.

==================================================== =========
Step                                                 Cycles
==================================================== =========
last beat through the input buffer and lane pipeline  about 8
sweep of 1,024 words                                 1,024
read register, engine entry, merge, write-back tail  about 8
top-view row update (8 reads, 8 writes)              about 20
hand-over to the packer, header acceptance            about 4
total, against a bound of 1,100                      about 1,064
==================================================== =========

At 4 pixels a cycle the sweep takes two cycles a word, 2,092 cycles in all as
measured by the bench. The bound is held as at most 8,800 pixel-cycles (turnaround cycles times
``MERGE_PIXELS``), which 4 pixels a cycle meets only with under 90 cycles of
overhead.

6. Timing budgets
-----------------

The macro read path binds. At the slow corner the 512x64 macro gives its data
6.4 ns after the clock, which leaves about 1.9 ns of the 8.333 ns period for the
read register's setup, the wire to it, 250 ps of uncertainty and 5% OCV. The
read registers of every macro are therefore placed in front of its pins, each
register within about 15 um of its own pin, and the next stage carries the
distance to the loads with a whole cycle. The law table gives its data about
5.3 ns after its clock, but its loads, the sequencer's staging registers, stand
up to 3 mm away in the spine. Placed freely, its read registers stood 700 to
1,500 um from the macro, and the buffered wire made this the block's worst path
(+0.236 ns, run 53). Each
macro's clock pin is therefore planned to lead its register rows by 0.3 to
0.5 ns. The lead also covers most of the macro's input hold requirement at the
slow corner (about 0.85 ns on ``A_ADDR`` and ``A_DIN``), which would otherwise
cost some 4,000 delay cells. The write and address paths into the macros have
more than 5 ns to spare and absorb the lead.

The port budgets are those of the beamformer and DMA: 3.75 ns input and output
delay on ``s_axis``, 3.3 ns on ``m_axis`` and 20 ns on the ring, counted from the
mean clock arrival at the registers. Every stream port is registered next to its
pin.

7. Floorplan
------------

7.1 Outline
~~~~~~~~~~~

The outline is a rectangle with the west edge long, height 1.5 times width.
Starting utilization is the area of the 15 macros plus the standard cells of the
scan-inserted netlist, without tap, fill or decap, over the core area, and is
52%. The fourteen 512x64 macros take 14 x 150,102 um2 and the law table 50,489
um2, 2.152 mm2 in all. With the plan's estimate of 0.63 mm2 of cells the core is
(2.152 + 0.63) / 0.52 = 5.35 mm2, or about 1,890 um by 2,830 um. A utilization
that counts cells alone would not fit, because the two macro columns need more
than the width it gives. The outline was computed from the netlist by the
floorplan script until RTL freeze, and is fixed since then.

At RTL freeze the scan-inserted netlist holds 682,024 um2 of standard cells
(every flip-flop counted as sg13g2_sdfrbp_1, without tap, fill or decap), so
macros and cells take 2,833,947 um2. At 52% the core needs 5,449,898 um2, and
at 1.5:1 a width of 1,906.1 um. The width is rounded up to the site pitch of
0.48 um and the height, 1.5 times the width, up to the row height of 3.78 um,
which gives the outline in the table below.

The core stands one site (0.48 um) inside the east and west edges and one row
(3.78 um) inside the north and south edges. Rows that end on the outline would
put the cells' wells and rails and the rails' via stacks up to 0.63 um beyond
it, where the abstract gives the chip no warning. The core is therefore
1,905.60 um by 2,853.90 um (755 rows), and the starting utilization over it is
52.1%.

=================================== =======================
Item                                Value at RTL freeze
=================================== =======================
Width (north and south edges)       1,906.56 um
Height (west and east edges)        2,861.46 um (757 rows)
Die area                            5,455,545 um2
Core area, inset                    5,438,392 um2
Starting utilization                52.1% of the core
Spine width                         307.3 um from the core edge
=================================== =======================

7.2 Macro columns and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two macro columns of 784.48 um stand on the east side, with 10 um gaps at the
spine, between the columns and at the east edge. The logic spine takes the rest
of the width, about 290 um at the estimate and never less than 220 um. Each
column holds four bands, and each band is a facing pair: the lower macro is
mirrored (MX) so that its pins face up, the upper one is placed R0 with its pins
facing down. The pins of up to four macros thus open into one horizontal channel
that runs from the spine to the east edge. The lane's read and write registers
and its read-max-write logic are placed along its channel.

The backs of neighbouring bands stand one macro gap (10 um) apart, and the
height that the eight macro rows leave goes to the four channels. With the
frozen outline that is (2,861.46 - 2 x 10 - 8 x 191.34 - 3 x 10) / 4 = 320.2 um
a channel, or 315 to 319 um once the macros stand on the row grid, against at
least 150 um. Logic between the backs of two bands could
reach its pins only over the macros, where Metal5 and TopMetal1 also carry the
grid, so no space is left there. Band 4 of the east column holds only the law
table, 64.36 um high. The slot of its missing upper macro and the space below
it are blocked for placement, so that the sequencer's logic stands in the
band's channel and not at the back of the top-view macros above.

The law table stays in band 4 of the east column, the far corner from the
sequencer. It is as wide as the slab macros (784.48 um), so it fits only a band
slot, and every slot of bands 1 and 2 holds a lane slab whose single-cycle loop
must stay at its lane. A west slot of band 3 or 4 would bring its pins only
about 800 um nearer the spine, at the cost of splitting the end-view or
top-view pairs. With the read register at the pins (section 6) the distance
lies on the path from the read register to the staging registers, which has a
whole cycle and kept 5.19 ns of slack in run 74.

In release 1.0 the macros' BIST data, mask and address inputs were tied
inactive, and neighbouring pins of one macro that took the same constant
shared one tie cell: at most eight pins, the library's fanout limit, within
45 um along the pin edge. Release 1.1 drives these pins from the memory test
bus (section 2.1), so only ``A_DLY`` and the constant write masks keep tie
cells.

The 10 um gaps between the columns and at the east edge hold about 27 vertical
tracks in a 7.2 um gcell. In release 1.0 routes between the east channels of
two bands took them as the shortest way north and south, and the repaired
global route left 60 gcell edges over capacity there (run 74). The gaps are
closed on Metal2 and Metal4 beside every macro, so a route between bands runs
in the spine or on TopMetal1 over the macros, and the route stage stops when
its global route ends over capacity. At channel height the gaps stay open for
the horizontal buses.

Closing the gaps made every route between two bands in the east column a
detour through the spine, and the placer had spread each lane's stepping logic
toward the law table, which split lane 1's 24-bit position adder between bands
4 and 2. Each lane's registers are therefore fixed on a grid in the middle of
its slab's channel through global placement, which draws their logic after
them, and released for legalization. A placement region would hold them
instead, but the placer keeps every other cell out of a region, and each trial
of one pushed the read registers' multiplexers or the clock buffers away (run
record "Runs 77 to 89: the column gaps and the lanes' placement").

The read registers stood in a strip six rows deep in front of each macro, as
wide as the macro, until release 1.2. Inside the strip the placer drew them
toward their loads, and the memory test's class compares, whose sixteen inputs
span the whole word, drew them further: 100 to 270 um from their pins on
average and up to 710 um (run 89), where release 1.0 had 23 to 125 um. Each
register that a macro's data output reaches now starts fixed in front of its
own pin, in the nearest of the six rows with room, through global placement,
and is released with the lanes' anchors for legalization. In run 98 they stand
9 um from their pins on average and 17 um at most, and no buffer is left on any
``A_DOUT`` net (run record "Release 1.2: write-mask faults and the read path").

The bands are assigned as in the table below, north to south.

====== ====================== ======================
Band   West column            East column
====== ====================== ======================
1      lane 0 slab            lane 1 slab
2      lane 2 slab            lane 3 slab
3      end view               top view 0 and 1
4      top view 2 and 3       law table
====== ====================== ======================

The spine holds the law sequencer next to the beamformer pins, the engine at
mid-height opposite bands 2 and 3, the packer next to the DMA pins and the ring
node in the north-west corner. Placement blockages keep logic out of the macro
halos except the register rows, and soft blockages keep the channel mouths clear
for the buses.

7.3 Pins and layers
~~~~~~~~~~~~~~~~~~~

The beamformer stream sits on the west edge in its north half and the DMA stream
in its south half, each in the order of its source's pins, with ``clk_core`` and
``rst_core_n`` between them. The ring, its clock and reset and the test ports are
on the north edge. The east edge carries only the supply taps and the south edge
nothing. The west pin order is written by the pin script as a hand-off file.
Signals route on Metal1 to Metal5 and TopMetal1, and TopMetal2 carries supply
only. Over the macros only Metal5 and TopMetal1 remain, both also carrying
straps, so the turnaround buses run along the channels and never across bands.

7.4 Spare cells
~~~~~~~~~~~~~~~

Spare cells stand in 16 clusters over the spine and the four channels, so that
a metal-only change after tapeout finds gates and a register near every cell
of the function. Each cluster holds the cells listed below.

======= ================= ======= ============
Kind    Master            Count   Width (um)
======= ================= ======= ============
nand2   sg13g2_nand2_2    2       2.88
nor2    sg13g2_nor2_2     2       2.88
inv     sg13g2_inv_2      2       1.92
mux2    sg13g2_mux2_1     1       4.80
aoi21   sg13g2_a21oi_2    1       3.84
buf     sg13g2_buf_4      1       3.84
flop    sg13g2_sdfrbp_1   1       18.24
tie     sg13g2_tielo      3       1.92
======= ================= ======= ============

A cluster is 196.0 um2 in two rows 26.9 um wide. The set has 208 cells (160
spares and their 48 tie cells) and 3,135 um2, 0.4% of the block's cells. The
area decides the size. About 1% of the cells, 28 clusters and 5,487 um2, would
lift the starting utilization to 52.54%, above the 52.5% that the fixed outline
allows with the memory test (section 2.1), which leaves about 3,230 um2. The
gates are the drive-2 sizes and the multiplexer the drive-1 size, so that no
spare output is weaker than 4.6 kohm at the slow corner.

A change through a spare adds the wire to the spare, the spare's own delay and
the wire back to the load. A wire of length D driven by a spare adds R_d c D +
r c D^2 / 2 + r D C_in at the slow corner. The weakest spare output is the
rising sg13g2_nor2_2 (R_d = 4.57 kohm). Metal3 is the worse of the two lower
routing layers, with r = 1.543 ohm/um and c = 0.205 fF/um (the flow's layer
value times sign-off's slow-corner scale of 1.12), and C_in is 5 fF. At D = 550
um one such wire takes 0.57 ns (0.515 + 0.048 + 0.004 ns), so a change through
a spare at the reach costs about 1.4 ns of setup slack with the spare's own
0.3 ns. A path with less slack uses the cluster's sg13g2_buf_4 (1.1 kohm) on
the long wire, about 0.15 ns over 550 um.

One column of clusters runs up the middle of the spine, and one row along the
middle of each channel from the spine to the east edge. A line of length L in a
strip of width W takes N = ceil(L / (2 (D - W/2 - e))) clusters, where e = 17.2
um is half the cluster's width plus one row. The floorplan gives the lines
listed below.

=================== =========== ============ ========== ===========
Line                Length (um) Strip (um)   Clusters   Pitch (um)
=================== =========== ============ ========== ===========
Spine               2,853.9     306.8        4          713.5
Channel 1, 3 and 4  1,598.8     307.6        3 each     532.9
Channel 2           1,598.8     311.4        3          532.9
=================== =========== ============ ========== ===========

The distance is measured from the centre of every standard cell of the
function to the farthest cell of its nearest cluster, in x plus y, so that a
spare of every kind lies within it. The placement check holds it to 550 um.
The largest distance was 519.8 um after placement and 526.1 um in the final
layout of run 89, where the ECO stage measures it again.

Every input of a spare is tied low, at most eight to a tie cell. The NAND,
NOR, inverter and and-or-invert outputs are then high, the multiplexer and
buffer outputs low, and the flop is held in reset. The flop's clock pin alone
is not tied, because an unclocked register fails the constraint check. The
spare flops are sinks of clk_core like the other registers, and the tree gives
each a leaf beside it in its band, so a change can use the flop with its clock
as it stands.

The spares are created after the placement's repair, are legalized with the
other cells and are then fixed. They and their tie nets are marked so that no
repair may remove, resize or buffer them. The tree stage frees the flops only
while the tree builder connects their clocks. The placement, tree and ECO
stages check every cluster (the whole mix at its sizes, fixed and held, inputs
on its own tie cells, the flop on the clock, outputs open) and stop on a
fault. The ECO stage writes each spare with its cluster, kind, master,
location and orientation to ``spare_cells.tsv``, which ``make views`` copies to
``vvp_spare_cells.tsv`` in the hand-off views.

The spares are counted apart from the function's cells in every count that
the flow and the floorplan check print (``spare_cells``, ``spare_area_um2`` and
``spare_reach_um`` in the stage summaries, ``cells_spares`` in the ECO stage's
breakdown). Their area is part of the starting utilization. Sign-off has no
way to count them apart, so its ``placed_cells`` and ``cell_area_um2`` include
them.

The sign-off checks see the spares as listed below, so the sign-off
configuration needs no entry for them. The results are those of run 90, the
whole sign-off of run 89's layout.

============ ===================================================================
Check        Result on the layout with spares
============ ===================================================================
structure    Passes. Constant inner nets and open outputs are not among its
             faults.
equiv        Passes with nothing left unproved. The spare flops drive nothing,
             so no compared cone contains them.
rtl          Passes, as equiv.
placement    Passes. Its placed_cells and cell_area_um2 count the spares with
             the function's cells.
electrical   Passes. Every tie net and clock leaf stays within the fanout limit.
constrained  Passes. The spare flops are clocked, so no register is unclocked.
============ ===================================================================

8. Power grid
-------------

8.1 Peak power
~~~~~~~~~~~~~~

Peak power is the heavier of full-rate acquisition (eight slab macros every
cycle) and the turnaround (ten macros every cycle in the sweep). A 512x64 macro
draws about 91 uW/MHz at the typical corner, so fourteen would take 154 mW at
120 MHz. With about 50 mW of logic the first estimate is 200 mW, 167 mA a rail,
and 208 mA at 1.25 times. The measured figure comes from the sustained workload
and replaces this estimate. The sign-off measures the turnaround window, and a
second power run measures the acquisition window; the grid is judged at the
heavier of the two.

8.2 Drop budget
~~~~~~~~~~~~~~~

The drop limit is 2% at 1.25 times peak power, which is 21.6 mV at 1.08 V and
equals 1.6% at the measured power, because static drop scales with current. The
supply enters only through five VDD and five VSS taps on TopMetal2 at the east
edge, so the whole current crosses the block from east to west. A single 10 um
strap from a tap across 1,890 um is 2.74 ohm and would drop about 57 mV at 42 mA.
The TopMetal2 straps therefore cover about half of that layer over the core (a
quarter for each net) and act as a sheet of 0.0145 / 0.25 = 0.058 ohm per
square. A load spread evenly over a sheet fed along one edge drops
R x (W / H) x I / 2 = 0.058 x (1,890 / 2,830) x 0.208 A / 2 = 4.0 mV at the far
edge. The budget is shared as below.

=================================== ========
Part                                Budget
=================================== ========
east to west transport, TopMetal2   8 mV
current crowding at the taps        5 mV
TopMetal1 between straps            2 mV
via stacks, Metal5, cell rails      6 mV
total at 1.25 times peak            21 mV
=================================== ========

A tap of 30 um spreads into the sheet with about (0.058 / pi) x ln(566 / 30) =
0.054 ohm, 2.3 mV at 42 mA. TopMetal1 runs north to south at about 40% cover
and joins TopMetal2 at every crossing. Metal5 straps over each macro join its
Metal4 supply pins (VDD, VDDARRAY, VSS) to TopMetal1, and the cell rails reach
TopMetal1 through via stacks two cuts wide at every crossing. A stack as wide as
the 10 um strap would close every Metal2 to Metal5 track under the straps, 40%
of the core, at every row, while a rail carries only microamperes into each
stack. TopMetal2 straps wider than 5 um keep 5 um from
any neighbour that runs beside them for more than 50 um (TM2.bR).

8.3 Electromigration
~~~~~~~~~~~~~~~~~~~~

Straps and vias are held to 70% of the technology LEF's DC limits at 1.25 times
peak current, as listed below.

========================= ===============
Layer or cut              Limit at 70%
========================= ===============
TopMetal2                 11.2 mA/um
TopMetal1                 10.5 mA/um
Metal2 to Metal5          1.4 mA/um
TopVia2                   7 mA a cut
TopVia1                   0.98 mA a cut
lower vias                0.28 mA a cut
========================= ===============

A tap carries about 42 mA at 1.25 times peak (46 mA at 1.08 V), 1.5 mA/um on a
30 um tap, so static drop and not electromigration sizes the grid. The sign-off
drop is taken at the typical corner, where the macros' current relative to the
supply is highest, and the project's own script also reports the slow corner.

9. Clock tree and test
----------------------

clk_core enters at the middle of the west edge. Its tree has a trunk along the
spine and one branch per channel, and each macro's clock pin leads its register
rows by 0.3 to 0.5 ns (section 6). clk_ring is a small local tree in the
north-west corner. Clock gates (sg13g2_slgcp_1, test enable ``scan_en``) sit on
the lanes' stepping and compare logic, which is idle during the turnaround, the
engine's merge logic, which is idle during acquisition, and the packer. The
macro wrappers, with their clocks, read and write registers and address muxes,
are never behind these gates, since both phases use them.

The tree stage sets the lead, and balances the branches, on a global route.
The routed clock wires still reach some registers earlier or later than that,
so the ECO stage measures the lead again as the project's clock check reads it
with sign-off's parasitics: the routed wires extracted by OpenROAD's extractor
with the kit's pattern rules, the wire capacitance scaled by 1.12 at the slow
corner as sign-off scales it, and each register's clock taken midway between
its early and late arrival at the slow corner. It sets any macro that comes
within 0.03 ns of either end of the band by the size of its leaf clock buffer
and the cells in front of it. The tree stage aims at 0.38 ns, since its
estimate reads the lead about 0.04 ns shorter than the routed wires give.

The packer's output buffer loads the engine's side and top accumulators
directly, 1,536 paths with one clock-to-output and a short wire. Balanced at the
slow corner, the packer's buffer branch reached its registers 0.15 ns after the
merge branch at the fast corner, where its long wires shrink less than the
merge branch's buffers. That branch is aimed 0.25 ns before the others at the
slow corner, which its own paths to the output registers absorb with more than
3 ns to spare.

Below the trunk, every band branch and every clock gate is a group that the
tree script brings to one mean arrival at the slow corner, within about 20 ps.
Registers behind different gates exchange data directly (the merge registers
load the packer's output buffer, for example), and a coarser balance would
need a hold cell on each such path. The routed wires can undo that balance:
in one layout the lanes' and the ring status gate's branches reached their
registers 0.27 to 0.4 ns before the band branches, which spread a lane slab's
registers over more than its lead band and took the port registers' budget.
The ECO stage therefore measures each gate's mean arrival again on the
extracted wires, as it reads the leads, and gives the balance cells of a gate
that lies more than 30 ps from the band branches' mean (less its planned
early arrival) other masters until it comes back. A gate that is still early
gets up to three new balance cells. The gates hang from the root on branch
buffers of their own, shared evenly among the fewest buffers that take seven
gates each at most. The library's fanout limit is eight, and the route stage's
antenna repair can add a diode to these long nets. Even shares keep the
engine's and the packer's gates on one buffer, so the hold balance between
them holds at both corners.

Scan uses mux-D flops (sg13g2_sdfrbp_1) in eight chains, chains 0 to 6 on
clk_core and chain 7 on clk_ring, so no chain mixes domains. Chains are stitched
by placement in horizontal strips, and within a strip clock gate by clock gate,
so that a chain crosses between gate branches only a few times. None ends on a
synchronizer's first stage. ``scan_en`` is distributed by a buffer tree. The
flow times shift paths with ``scan_en`` free, and gives the paths that start at
``scan_en`` itself the shift period of six clk_core periods, since the tester
changes it only with the clocks stopped and sign-off holds it constant in every
mode. Timed at one period, those paths had the repair speed up the whole tree.

10. Verification and sign-off
-----------------------------

The reference model and the self-checking testbench are written from the
Interface specification. The bench's sustained workload measures the turnaround
and the stall count and gives the activity for power. Sign-off is the installed
``signoff`` command with the configuration in ``signoff/vvp.toml``, which
includes the locked limits. Checks that it does not make are the project's own
scripts under ``scripts/``.

11. RTL freeze
--------------

The RTL is frozen from the commit that declares it in this section and in the
README. From then on an RTL change needs a reason from a report, a review row or
a failing test, named in its commit, and coverage runs in CI with the other
function checks. The outline of section 7.1 is fixed in the floorplan script at
the same commit.

12. Risks
---------

The turnaround reads fourteen macros into one engine, a fan-in of 896 bits. The
buses, the west streams and the straps that carry current from the east taps
compete for Metal5 and TopMetal1 over the macro field. The band arrangement
keeps buses in the channels and streams in the spine, so only straps cross the
macros. The lane loop has one cycle and no room for a register, and the 6.4 ns
macro read path leaves little margin at the slow corner without the clock lead.
