.. ---------------------------------------------------------------------------
.. 05_merge_pixels.rst : choice of MERGE_PIXELS from placed cell counts
.. ---------------------------------------------------------------------------

Run 6 and 7: merge width against placed cells
=============================================

The sizing parameter ``MERGE_PIXELS`` was set from the first full synthesis
and placement at each legal value, with nothing else changed. Run 6 placed the
default build in build/flow, and run 7 the same RTL with ``MERGE_PIXELS`` = 4 in
a separate build folder (build/flow_m4), both with ``make flow`` on the same
scripts.

The counts are listed below. Placed cells include 2,591 tie cells, one for each
tied SRAM input (BIST pins and ``A_DLY``), which the placement repair inserts
to meet the fanout limit.

============= =============== ============ ============= ============ ============
MERGE_PIXELS  Synthesized     Registers    Placed cells  Cell area    Func WNS
============= =============== ============ ============= ============ ============
8             27,839          7,454        36,211        760,549 um2  +0.500 ns
4             27,184          7,266        35,121        742,543 um2  +0.286 ns
============= =============== ============ ============= ============ ============

Both counts lie above the planned 31,000 placed cells. The value 4 comes nearer,
so ``MERGE_PIXELS`` is 4. Its turnaround of about 2,092 cycles (from the unit
test of the engine) gives about 8,368 pixel-cycles, inside the bound of 8,800.
Neither the function nor the tie cells were changed to move the counts. The
WNS figures are placed, slow corner, ideal clocks, functional mode.

Not checked here: the bench's measured turnaround at 4, which the workload run
reports as ``turnaround_cycles``.
