.. ----------------------------------------------------------------------------
.. 28_clear_after_core_reset.rst : a view clear requested after a core reset
.. ----------------------------------------------------------------------------

==============================================
A view clear requested after a core reset
==============================================

1. Summary
==========

The interface specification said, for Clear views, that STATUS [37] is set
from the request until the last clear has ended. A COMMAND with bit 0 set that
the node takes after a core reset, while the core still clears its fourteen
512x64 macros, sets no [37]: that clear covers the request. No data is wrong,
so the design is left as it is and section 6.4 of the specification now states
the case. No RTL, bench, constraint or layout changed, and no run was made for
this record.

2. Reading of the RTL
=====================

The engine of ``rtl/vvp_proj.sv`` was read for the path from a taken clear
request to STATUS [37].

* A core reset puts the engine into ``POWER_CLEAR``, which writes 0 to the
  fourteen 512x64 macros in 512 clk_core cycles (4.27 us at 120 MHz) and then
  goes to ``IDLE``.
* The node takes writes again once the handshake is idle after the replayed
  CONTROL (Interface specification, section 6.3). The replay of WALL, ORIGIN
  and CONTROL runs at ring rate and can end well inside those 512 cycles, so a
  COMMAND write can reach the engine in ``POWER_CLEAR``, before STATUS [32] is
  set.
* ``clear_covered`` is true in ``POWER_CLEAR``, in ``VIEW_CLEAR``, and in
  ``IDLE`` with a clear pending. A clear request that meets it does not set
  ``clear_pending``, so no ``VIEW_CLEAR`` follows.
* ``clear_running``, which drives STATUS [37], is the OR of ``clear_pending``,
  ``clear_deferred``, ``VIEW_CLEAR``, the clear's tail and a running window
  clear. It does not include ``POWER_CLEAR``. A request covered by that state
  therefore never shows in [37]. ``clear_deferred`` is set only with a scan
  pending, and none is pending after a core reset.
* A dump requested in the same COMMAND sets ``dump_running`` (STATUS [36]) at
  once, and its first row fill starts only from ``IDLE``, so it reads the end
  view after the clear has written it to 0.

No scan is accepted before the core is ready (section 7.1), so no scan data can
fall between the request and the end of the clear that covers it. The views are
0 when [32] is set, as the request asked.

3. Correction
=============

=============================== =============================================
Document                        Change
=============================== =============================================
Interface specification, 6.4    a clear requested while the core clears its
                                macros after a reset is covered by that clear
                                and does not set [37], and that clear has
                                ended by the time [32] is set
Release note, limitations       names this case and the STATUS copy after a
                                ring reset, each with the section that states
                                it; the edge is given in section 6.2 alone
README, weaknesses              the same two cases, with the records that
                                read them from the RTL
Review table, 8                 row Z2; rows I16 and Z1 refer to section 6.2
                                for the edge
=============================== =============================================

4. Not checked
==============

* No bench case requests a view clear while the core clears its macros after
  a reset, so the sentence added to section 6.4 is not checked by a test.
* The reading in section 2 was not repeated in a simulation for this record.
* The same reading applies to the core reset that ends a memory test (section
  6.5), which runs the same ``POWER_CLEAR``; no write is taken during a
  memory test, but one can be taken after its reset's replay. This too is a
  reading of the RTL and no run.

5. Continuous integration
=========================

``.ci/run`` on a clean clone of commit 552253b, with an empty home folder,
passed in 24 min 18 s: bench 16 of 16, coverage and mutants pass, and eqcheck
reports the placed netlist EQUIVALENT to the RTL.
