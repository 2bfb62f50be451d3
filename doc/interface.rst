.. ---------------------------------------------------------------------------
.. interface.rst : ports, stream formats, registers and outcomes
.. ---------------------------------------------------------------------------

=====================================
Polka-VVP volumetric view projector
=====================================

Interface specification
=======================

1. Overview
-----------

The block `vvp` receives the beamformer's envelope samples for four focal laws at
a time on a 64-bit AXI4-Stream, rasterizes each law into its lane's slab copy of
the inspected volume, and after each sectorial scan merges the four copies into a
persistent end view and a 256-position top-view window. Each scan's side-view
column and top row, and on request the end view, leave on a second 64-bit
AXI4-Stream to the frame DMA. Configuration, the law table and status pass over
a daisy-chained register ring on its own clock.

All multi-bit fields are little-endian: byte b of a 64-bit word is
``tdata[8b+7:8b]``.

2. Ports
--------

The ports are listed in the following table. Every stream signal is sampled on
the rising edge of its clock.

================== ===== ====== ========= ==================================================
Port               Dir   Width  Clock     Function
================== ===== ====== ========= ==================================================
clk_core           in    1                core clock, 120 MHz
rst_core_n         in    1      async     core reset, active low
s_axis_tdata       in    64     clk_core  beamformer data (section 3)
s_axis_tuser       in    2      clk_core  beat kind (section 3)
s_axis_tlast       in    1      clk_core  last beat of a scan
s_axis_tvalid      in    1      clk_core  beat valid
s_axis_tready      out   1      clk_core  beat accepted when high with tvalid
m_axis_tdata       out   64     clk_core  packet data (section 5)
m_axis_tuser       out   2      clk_core  packet type, constant through a packet
m_axis_tlast       out   1      clk_core  last beat of a packet
m_axis_tvalid      out   1      clk_core  beat valid
m_axis_tready      in    1      clk_core  DMA ready
clk_ring           in    1                ring clock, 25 MHz, asynchronous to clk_core
rst_ring_n         in    1      async     ring reset, active low
ring_in_data       in    8      clk_ring  ring byte from the previous node
ring_in_valid      in    1      clk_ring  ring byte valid
ring_out_data      out   8      clk_ring  ring byte to the next node
ring_out_valid     out   1      clk_ring  ring byte valid
test_mode          in    1      static    0 in functional mode, 1 in test
scan_en            in    1      both      scan shift enable
scan_in            in    8      both      scan chain inputs (chains 0 to 6 clk_core, 7 clk_ring)
scan_out           out   8      both      scan chain outputs, 0 in functional mode
================== ===== ====== ========= ==================================================

In functional mode ``test_mode`` and ``scan_en`` must be 0. Both clocks must run
whenever either reset is asserted or released. Either clock may stop while both
resets are inactive, and the block keeps its state. A write taken while clk_core
is stopped waits in the handshake, and later writes are not taken until it has
completed (section 6.3).

Where this specification counts clock edges from a reset pin or from an event
in the other clock domain, the count is that of the RTL, in which a
synchronizer takes a changed input at the first rising edge of its clock after
the change. In the block, an input that changes within a synchronizer's setup
or recovery time before an edge can be taken one edge later, so such a count
can grow by one edge for each synchronizer on its way.

3. Beamformer stream
--------------------

3.1 Beat kinds
~~~~~~~~~~~~~~

The beat kind is given by ``s_axis_tuser`` as shown below.

=========== ============== ===============================================================
tuser[1:0]  Kind           tdata
=========== ============== ===============================================================
2'b10/2'b11 scan header    [15:0] encoder position, other bits ignored; carries no samples
2'b01       law start      four samples, the first sample of four new laws
2'b00       sample         four samples of the current four laws
=========== ============== ===============================================================

Sample beats carry one 16-bit unsigned envelope sample per lane: lane i
(0 to 3) takes ``tdata[16i+15:16i]``. The 8-bit amplitude of a sample is its
upper byte (``sample[15:8]``).

A scan starts with a header beat and ends with the beat that has ``tlast`` high.
The law starts of a scan are numbered from 0 (group g). In group g, lane i
follows law table entry ``4g+i``; g counts modulo 16, so a scan holds at most 64
distinct laws. Sample beats that arrive in a scan before its first law start are
accepted and discarded. A header beat inside a scan latches the new position,
ends the running laws and restarts the group count at the next law start. Sample
beats between it and that law start are discarded. The slab contents are kept,
so both parts belong to the same scan. A header beat with ``tlast`` high is an empty
scan, which still runs a turnaround and sends its packets.

3.2 Flow control
~~~~~~~~~~~~~~~~

Inside a scan the block takes one beat every two cycles. Accepted beats pass
through a two-beat input buffer that the lanes drain on every second cycle, so a
source that presents at most one beat in any two consecutive cycles is never
stalled inside a scan: ``s_axis_tready`` is high in every cycle in which such a
source presents a beat. In cycles without a beat it may be low. A faster source
is throttled by ``s_axis_tready``.

Each law must span at least three beats (its law start and two more), and a
header inside a scan must be followed by at least three beats up to the next
law start, that law start counted as the third. The four entries of a group are
fetched from the single law table macro in six cycles, so a shorter law holds
``s_axis_tready`` low until its entries are ready. A law write during a scan
makes the sequencer fetch the current group again. The next law start is still
accepted, but ``s_axis_tready`` can then be low for up to six cycles on the
first or second beat after it, so the table should be loaded between scans.

Outside a scan ``s_axis_tready`` is high only when the core is ready, the run bit
is set and the law table is valid (section 6); no beat is accepted before that.
Beats other than a header are then accepted and discarded. From the cycle after
the ``tlast`` beat is accepted, ``s_axis_tready`` stays low until the turnaround
has ended. Clearing the run bit inside a scan takes effect at the end of that
scan.

3.3 Law table entry
~~~~~~~~~~~~~~~~~~~

Each of the 64 law table entries is a 64-bit word with the fields below. Index
positions are in units of 1/1024 column and depth positions in units of 1/128 row.

======== ============ ======================================================
Bits     Field        Format
======== ============ ======================================================
[15:0]   index_start  unsigned, column = index_start[15:10]
[31:16]  depth_start  unsigned, depth row = depth_start[15:7]
[47:32]  index_step   signed two's complement
[63:48]  depth_step   signed two's complement
======== ============ ======================================================

3.4 Rasterization
~~~~~~~~~~~~~~~~~

For sample n of a law (n = 0 at its law start) the lane forms

* index = index_start + n * index_step, and depth = depth_start + n * depth_step,
  each as a 24-bit two's complement sum that wraps modulo 2^24,
* column c = index >> 10 and unfolded row d = depth >> 7 (arithmetic shifts).

The back wall lies T = WALL + 1 rows deep (section 6). The row written is

========================= =========================
Unfolded row d            Row written
========================= =========================
d < 0                     none, sample discarded
0 <= d < T                d (direct leg)
T <= d < 2T               2T - 1 - d (first skip)
2T <= d < 3T              d - 2T (second skip)
d >= 3T                   none, sample discarded
========================= =========================

A sample whose column lies outside 0 to 63 is discarded. Otherwise the lane sets
its slab pixel at (row, c) to the maximum of the pixel and the amplitude. Samples
that meet on one pixel, in the same lane or in different lanes, leave the maximum
of their amplitudes, and their order is free.

4. Turnaround
-------------

4.1 Sweep and views
~~~~~~~~~~~~~~~~~~~

After the ``tlast`` beat has been rasterized, the projection engine merges the
four slab copies. For every pixel, merged(r, c) is the maximum over the four
lanes, and every slab pixel is cleared to 0. The engine then forms:

* end view: E(r, c) = max(E(r, c), merged(r, c)) for the 128 rows and 64 columns,
* top row: top(c) = maximum of merged(r, c) over all rows r,
* side column: side(r) = maximum of merged(r, c) over all columns c.

Top row and side column are formed from this scan's slabs only, never from the
end view.

4.2 Top-view window
~~~~~~~~~~~~~~~~~~~

The scan's position p is the encoder position of its latest header. It lies in
the window when (p - ORIGIN) mod 65536 < 256. The top view holds 256 slots of 64
columns, and a position uses slot p[7:0]. For a position in the window the slot
becomes V(p[7:0], c) = max(V(p[7:0], c), top(c)), so scanning back over a
position merges with what is stored there, and the top row packet carries the
merged slot. For a position outside the window no slot changes, and the top row
packet carries top(c). After a change of ORIGIN, every slot whose position is
newly inside the window reads as zero before it is first merged.

4.3 Timing
~~~~~~~~~~

The turnaround is measured from the cycle in which the ``tlast`` beat is accepted
to the cycle in which the next scan's header is accepted, with that header
offered at once. It is at most 1,100 cycles at ``MERGE_PIXELS`` = 8 and at most
2,200 cycles at 4. A view clear that runs before the scan's sweep (section 6.4)
lengthens the turnaround by at most the time from the acceptance of ``tlast`` to
the clear's end, and a clear merged into it adds nothing. A window clear that is
running when the turnaround reaches its row update lengthens it by at most its
remaining time. A view clear takes 512 cycles and a window clear at most 256.
Each starts at most three clk_ring cycles after the byte 10 of the write that
requests it, unless it waits for a sweep or a row update (section 6.4).

The scan count is a 16-bit counter of turnarounds since the last core reset. It
increments when a turnaround ends, and the scan's packets carry the new value
(the first scan after reset carries 1).

5. Frame DMA stream
-------------------

5.1 Packets
~~~~~~~~~~~

Every packet is a header beat followed by data beats, with ``m_axis_tuser``
constant through the packet and ``tlast`` on its last beat. The packet types are
listed below.

=============== =========== ======= ================================================
Packet          tuser[1:0]  Beats   Data beat j (1 to N), byte b
=============== =========== ======= ================================================
side column     2'b00       1 + 16  side(8(j-1)+b), rows 0 to 127
top row         2'b01       1 + 8   column 8(j-1)+b of the top row (section 4.2)
end-view row r  2'b10       1 + 8   E(r, 8(j-1)+b)
=============== =========== ======= ================================================

The header beat has the fields below; all other bits are 0.

======== ==========================================================
Bits     Field
======== ==========================================================
[15:0]   side and top: the scan's position p; end view: row number r
[31:16]  scan count (section 4.3)
[32]     side and top: 1 when p lies in the window; end view: 0
======== ==========================================================

5.2 Order and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of each turnaround the scan's side column and top row are copied
into a one-scan output buffer, and are sent as a side column packet followed by
a top row packet. If the buffer still holds rows not fully sent when the next
turnaround ends, that scan's rows are dropped and the dropped-rows count in
STATUS increments by one. The buffer is free from the cycle in which the last
beat of the top row packet is accepted, so rows that arrive in that very cycle
are taken. A turnaround's rows arrive in the cycle before the next header can
first be accepted, so they are taken when the previous top row's last beat is
accepted in that cycle or earlier. The DMA never stalls acquisition. Once a packet has
started it is sent to its end, and ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` stay stable while ``m_axis_tvalid`` is high and
``m_axis_tready`` low. Between packets, scan rows go ahead of end-view rows.

5.3 End-view dump
~~~~~~~~~~~~~~~~~

A dump request (COMMAND bit 1) sends rows 0 to 127 of the end view in order, one
packet each. Before the first beat of a row is sent, its eight words and the
scan count are read into a packet buffer. The buffer is filled only outside
sweeps and view clears. If a sweep or clear starts during the fill, the row is
read again after it, so every packet holds one scan count's end view. A dump
that is running when a scan ends pauses for the sweep and resumes after it. A
dump request while a dump runs is ignored.

6. Register ring
----------------

6.1 Frames
~~~~~~~~~~

The ring carries frames of bytes, each frame a run of consecutive clk_ring
cycles with ``ring_in_valid`` high, separated by at least one cycle with it low.
Every byte leaves on ``ring_out_data`` one clk_ring cycle after it arrives, with
``ring_out_valid`` following ``ring_in_valid``, changed only where the node acts
on it. A frame has the bytes below.

======= ===============================================================
Byte    Content
======= ===============================================================
0       node address; this block answers to 8'h56
1       [7] write, [6] law table, [5:0] register address or law index
2 to 9  data, least significant byte first
10      response: the node sets [0] taken or [1] not taken
======= ===============================================================

Frames with another address pass unchanged. The node ORs its response bits into
byte 10, so a master sends that byte as 0. For a read the node replaces bytes 2
to 9 with the register value, taken at the rising edge of clk_ring that samples
byte 1, and sets response bit 0. A write takes effect
when byte 10 passes: the node then sets response bit 0 (taken) or bit 1 (not
taken). Bytes after byte 10 pass unchanged. A write frame that ends before byte
10 has no effect. A read frame that ends early has the data bytes that passed
replaced.

6.2 Registers
~~~~~~~~~~~~~

The registers are listed below. Writes to read-only or unused addresses have no
effect, and are marked taken or not taken by the rule of section 6.3. Reads of
unused addresses return 0. Bits outside a register's fields are not stored and
read 0, and COMMAND and MEMTEST read 0. Counters wrap modulo 65536.

======= ========== ====== ============== =====================================================
Addr    Name       Access Reset          Fields
======= ========== ====== ============== =====================================================
6'h00   CONTROL    rw     0              [0] run
6'h01   WALL       rw     127            [6:0] back wall depth in rows minus one
6'h02   ORIGIN     rw     0              [15:0] top-view window origin
6'h03   COMMAND    w      0              [0] clear end and top views, [1] dump end view
6'h04   STATUS     r                     see below
6'h05   NOT_TAKEN  r      0              [15:0] writes not taken since the ring reset
6'h06   MEMTEST    w      0              [0] start memory test, [1] diagnostic invert, [7:4] diagnostic macro
======= ========== ====== ============== =====================================================

STATUS is a copy of the core's status that is renewed continuously through the
handshake. A change in the core's status is returned by every STATUS read whose
byte 1 arrives at the tenth rising edge of clk_ring after the change or later,
and by none whose byte 1 arrives at the third edge or earlier. A STATUS read
whose byte 1 arrives at the fourth rising edge of clk_ring after rst_core_n
falls, or later, returns 0 while the core is in reset.

After a ring reset alone, the node's first handshake returns the status that
the core loaded before rst_ring_n rose, and only the second one renews it. A
STATUS read whose byte 1 arrives at the eighth to eleventh rising edge of
clk_ring after rst_ring_n rises returns that older copy, and an earlier read
returns 0 or that copy. From the twelfth edge the rule above holds.

The fields of STATUS are shown below.

======== ==================================================================
Bits     Field
======== ==================================================================
[15:0]   dropped-rows count (scans whose rows were dropped, modulo 65536)
[31:16]  scan count
[32]     core ready: out of reset, cleared, and replay complete (CONTROL taken)
[33]     law table valid: all 64 entries written since the last core reset
[34]     scan in progress
[35]     turnaround running
[36]     dump running, until the last beat of row 127's packet is offered on m_axis
[37]     view or window clear running
[38]     memory test running (section 6.5)
[39]     memory test done: a test has run to its end since the last core reset
[54:40]  memory test fail, bit 40+m for macro m (section 6.5), valid when [39] is set
======== ==================================================================

CONTROL, WALL and ORIGIN are held in shadow registers in the ring node and are
passed to the core through a request and acknowledge handshake with held data.
A law write (byte 1 bit 6 set) writes entry [5:0] with the data bytes. COMMAND,
MEMTEST and law writes are passed to the core and not shadowed; reading a law
index returns 0.

6.3 Writes not taken
~~~~~~~~~~~~~~~~~~~~

A write (register, command or law) is not taken while the handshake still
carries the previous transfer, while the core is in reset, and while the replay
after either reset is running, until the handshake is idle after the replayed
CONTROL. The core counts as ready once it has taken that CONTROL, so STATUS can
show it ready a few clk_ring cycles before writes are taken again. From a taken
memory test start until the node sees the core reset that ends the test
(section 6.5), every write is not taken as well. A MEMTEST write with bit 0 set
is in addition not taken unless the conditions of section 6.5 hold. A write that is not taken changes no shadow and
no core state, sets response bit 1 and increments NOT_TAKEN. No write is lost
without this mark, except that a command or law write taken just before a core
reset can be lost with the core state it was meant for. Reads are always
answered. A write in every frame is taken at ring rate, even with 11-byte frames
separated by the single idle cycle of section 6.1.

6.4 Core operations started by registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Setting run starts acquisition with the next header, once the core is ready and
  the law table valid. Clearing it ends acquisition after the current scan.
* A WALL change applies from the next law start.
* An ORIGIN change applies at once to the window test, and clears the slots that
  the move brings into the window (up to 256 cycles). A turnaround that reaches
  its row update during this clear waits for it, and a clear that would start
  during a row update starts after it.
* Clear views sets every pixel of the end view and every slot of the top view to
  0. It takes 512 cycles and never overlaps a sweep. A clear requested before a
  scan ends runs before that scan's sweep, which waits for it, and a clear
  requested after a scan ends runs once that scan's turnaround has ended, after
  its row update. A clear whose byte 10 passes within three clk_ring cycles of
  the acceptance of a scan's ``tlast`` beat may run before or after that scan's
  sweep. A clear requested while another clear runs or waits, with no scan
  ending between the two requests, is merged into that clear and adds no time.
  STATUS [37] is set from the request, also while the clear waits for a sweep,
  until the last clear has ended. A clear requested while the core clears its
  macros after a reset (sections 6.5 and 7.1) is covered by that clear and
  does not set [37]. That clear has ended by the time [32] is set.

6.5 Memory test
~~~~~~~~~~~~~~~

The memory test writes and reads all fifteen macros together at the core clock
with a March C- test and reports pass or fail for each macro. It is started by a
MEMTEST write and its result is read in STATUS. The macros are numbered as
follows.

======= ==================================================
Macro   Memory
======= ==================================================
0, 1    lane 0 slab, even and odd words
2, 3    lane 1 slab, even and odd words
4, 5    lane 2 slab, even and odd words
6, 7    lane 3 slab, even and odd words
8, 9    end view, even and odd words
10..13  top view macros 0 to 3
14      law table
======= ==================================================

A MEMTEST write with bit 0 set is taken only when, besides the rule of section
6.3, run is clear in the CONTROL shadow and the node's STATUS copy, renewed after
the last taken write took effect, shows the core ready and bits [34] to [38]
clear. Otherwise it is not taken and changes nothing. A start whose byte 10
passes 16 or more clk_ring cycles after byte 10 of the last taken write, while
the core is ready and no scan, turnaround, dump, clear or memory test runs, is
taken. A MEMTEST write with bit 0 clear changes nothing.

From the start until its end the test holds ``s_axis_tready`` low, STATUS shows
[38] set and [32] clear, and every ring write is not taken. Packets already
handed to the output packer are still sent.

The data backgrounds are B1 = 64'hAAAA_AAAA_AAAA_AAAA, B2 =
64'hCCCC_CCCC_CCCC_CCCC and B0 = 0, and ~B is the inverse of B. The test runs
the twenty elements below, where up counts addresses 0 to 511, down counts 511
to 0, r reads and compares, and w writes. Elements 1 to 18 run March C- on each
background and write the whole word. Elements 19 and 20 write under a bit mask,
in which a bit set passes the write and a bit clear keeps the stored value.
Each operation takes one cycle.

======== ========== ======= =============================== ============ =======
Element  Background Order   Operations                      Write mask   Cycles
======== ========== ======= =============================== ============ =======
1        B1         up      w B                             all ones     512
2        B1         up      r B, w ~B                       all ones     1,024
3        B1         up      r ~B, w B                       all ones     1,024
4        B1         down    r B, w ~B                       all ones     1,024
5        B1         down    r ~B, w B                       all ones     1,024
6        B1         up      r B                                          512
7 to 12  B2         as 1 to 6                               all ones     5,120
13 to 18 B0         as 1 to 6                               all ones     5,120
19       B0         up      w all ones, r B1                B1           1,024
20       B0         up      w ~B1, r all ones               ~B1          1,024
======== ========== ======= =============================== ============ =======

The elements take 17,408 cycles. Element 19 writes ones over the zeros of
element 18, and its mask keeps the bits in which B1 is 0, so they must read 0.
Element 20 writes ~B1, whose bits are 1 where B1 is 0, and its mask keeps the
bits in which B1 is 1, which hold 1 from element 19 and are written with 0.
Each mask bit is thereby seen once to pass a write that changes its bit and
once to block one, so a cell whose mask lets a write through fails whatever
its bit position. The law table takes part only at addresses 0 to 63 and idles
at the others.

A read whose data differs from the expected word in any bit sets the fail bit of
its macro. With MEMTEST bit 1 set, the expected data of macro [7:4] is inverted
in every read of that test, so a good macro fails from its first read on.
Macro number 15 selects none.

The test ends with a core reset of every unit except the output packer and the
test's result, held for at least 160 ns. It has the outcomes of section 7.1: run
is cleared, the law table is invalid, the fourteen 512x64 macros are cleared in
512 cycles, the scan count and dropped-rows count restart at 0, and the node
replays its shadows. STATUS reads 0 while the node sees that reset. Once the
core is ready again, STATUS shows [39] set, [38] clear and the result, which
stays until the next start or core reset.

Bit pairs whose indices differ in bit 0 or bit 1 hold opposite data in some
element. Pairs whose indices are equal modulo 4 always hold equal data, so a
coupling fault between them inside one word is not targeted.

7. Resets
---------

7.1 Core reset
~~~~~~~~~~~~~~

rst_core_n is asserted asynchronously and released through a two-stage
synchronizer on clk_core. A core reset ends a memory test that is running and
clears the test's result (STATUS [54:39]). While it is asserted, and until the core is ready,
``s_axis_tready`` and ``m_axis_tvalid`` are low. While it is asserted,
``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` are 0 as well. A scan in
progress is lost, and a packet in progress ends without ``tlast``, so the DMA
must drop a partial packet after a core reset. After release the core clears all
fourteen 512x64 macros in 512 cycles, the scan count and dropped-rows count
restart at 0, and the law table is invalid until all 64 entries are written
again.

The ring node sees the core reset through a synchronizer. It clears the run bit
of its CONTROL shadow, marks writes not taken, and after the release replays
WALL, ORIGIN and CONTROL to the core. The core is ready once the replay and the
clear are complete. Acquisition then starts only after the law table has been
loaded and run has been set again.

7.2 Ring reset
~~~~~~~~~~~~~~

rst_ring_n is asserted asynchronously and released through a two-stage
synchronizer on clk_ring. It returns the shadows to their reset values and
NOT_TAKEN to 0, and ``ring_out_valid`` is low while the node is in reset, so a
frame in passage is cut. The node drops every byte until it has seen
``ring_in_valid`` low after leaving reset: a frame whose first byte arrives at one
of the first two rising edges of clk_ring after rst_ring_n rises is dropped, and
one that starts at the third edge or later is handled.

A transfer that the core has already accepted completes intact, and one that it
has not accepted has no effect, because the held address and data of both
directions are outside the functional reset and stay stable through the minimum
reset length. After the release the node replays its reset shadows to the core,
so run is cleared (acquisition ends after the current scan), WALL becomes 127 and
ORIGIN 0. Writes are not taken during this replay, and a core that was ready
stays ready. The law table and the end view are kept. The replayed ORIGIN is an
ORIGIN change (section 6.4), so it clears the top-view slots that it brings into
the window, all 256 when the old window does not overlap positions 0 to 255.

7.3 Minimum lengths
~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 160 ns (four clk_ring periods), with both
clocks running, so that the other domain's synchronizer sees it and every
handshake returns to idle. Both resets may be asserted together, in any order.
At power-up the register state is undefined until both resets have been
asserted, together and for at least this length, with both clocks running.

8. Test mode
------------

With ``test_mode`` high the reset synchronizers are bypassed and the tester drives
both resets directly. With ``scan_en`` high the eight chains shift on their
clocks at up to 20 MHz, and the clock gates are open.
