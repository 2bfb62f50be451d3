.. ---------------------------------------------------------------------------
.. release.rst : release 1.0 of the vvp hard macro
.. ---------------------------------------------------------------------------

=====================================
Polka-VVP volumetric view projector
=====================================

Release 1.0
===========

1. Release
----------

Release 1.0 hands the flat block ``vvp`` to chip integration. Its layout is
the one that the scripts of commit 375fafe build from the frozen RTL, and it
is recorded as run 74 (runs/22_closure_margin.rst). Commits after 375fafe
change documents, run records and the testbench only, and the layout that
``make all`` builds from them is the same, cell for cell. Run 75, ``make
release`` on a clean clone of commit 74f6f42 with ``build/`` empty, rebuilt
that layout (the same ``final.def``) and passed the sign-off with its release
bars in 32 min 25 s on eight threads. Run 76 repeated the bench, gate-level,
mutant and coverage checks with the testbench of commit 94751fc, the last
change before the release, and all passed.

2. Results
----------

The targets of the specification and the measured figures of the whole
sign-off (run 74) and the project's own checks on the same layout are given
below.

=================================== ===================== ===================================
Target                              Limit                 Measured (run 74)
=================================== ===================== ===================================
Setup at 120 MHz, slow corner, OCV  slack >= 0            +0.697 ns (func), +22.32 ns (shift)
Hold, all corners, both modes       slack >= 0            +0.122 ns (fast corner)
25 MHz ring clock                   met                   met
Turnaround                          <= 8,800 pixel-cycles 8,368 (2,092 cycles at 4 pixels)
Acquisition stall cycles            0                     0
Static drop, typical (sign-off)     <= 1.6% at peak       0.23% at 73.3 mW
Static drop at 1.25 x peak (own)    <= 2% per rail        0.39% typical, 0.49% slow
Straps and vias at 1.25 x peak      < 70% of LEF limit    0.108 against 0.70 mA/um (Metal1)
Starting utilization                52%                   52.1% of the core
DRC, LVS                            clean                 0 violations, pass
=================================== ===================== ===================================

The block holds 36,721 placed cells without fill and decap, 771,427 um2 of
cell area and 15 SRAM macros in an outline of 1,906.56 um by 2,861.46 um.
Peak power is 73.3 mW in the turnaround window at the typical corner, and
46.2 mW in the acquisition window.

3. Hand-off
-----------

``make views LAYOUT_RUN=74`` writes the views beside the final database, and
``make signoff`` adds the grid reports. ``views/manifest.tsv`` lists every
file with its size, MD5 sum, the step that wrote it, the layout run and the
commit. The hand-off holds the following, described in the integration notes,
section 2.

* ``vvp.gds``, the layout, with the MD5 sum 7fedb57bccb69d706ec09e35beff117b
  for run 74.
* ``vvp.lef``, the abstract.
* ``vvp.v`` (logical) and ``vvp_pg.v`` (with VDD and VSS, for the chip's LVS).
* ``vvp_func.sdc`` and ``vvp_shift.sdc``, the constraints of each mode.
* ``vvp_func_slow.lib``, ``vvp_func_typ.lib``, ``vvp_func_fast.lib`` and the
  three ``vvp_shift_*.lib``, the timing models of each corner and mode.
* ``vvp_slow.spef``, ``vvp_typ.spef`` and ``vvp_fast.spef``, the parasitics
  of each corner, as the sign-off extracts them.
* ``vvp_model_check.rpt``, each model against the netlist's own timing.
* ``reports/``, static drop and current at 1.25 times peak power, typical
  and slow corners.
* ``doc/west_pin_order.txt``, the west edge pin order.

4. Known limitations
--------------------

* The GDS holds no metal fill. On run 74's GDS the kit's density deck found
  Activ and Metal1 to Metal5 below the kit's global minimum of 35% (Activ
  30.9%, Metal1 26.7%, Metal2 18.0%, Metal5 17.9%) and 800 um windows under
  25% on those layers, which the chip's fill step must make up (integration
  notes, section 10).
* DRC and LVS see the SRAMs as black boxes.
* The route stage leaves 60 gcell edges over the router's adjusted capacity
  at global route. Detailed routing ends without violation.
* The timing models are checked against the netlist at zero input slew and
  20 fF of load. No model covers scan capture (``test_mode`` 1, ``scan_en``
  0).
* The 24 beamformer inputs without function each drive a port buffer.
* The other items of the README, section 2, which no check fails.

5. Rebuilding the release
-------------------------

From a clean checkout, with the tools of ``tools/README.rst`` installed, the
commands below rebuild and sign off the release. ``build/`` may be a link to
a folder elsewhere.

::

    make all THREADS=8                 # synthesis to GDS, run 74's layout
    make signoff CHECK_THREADS=11      # whole sign-off, acquisition power, own checks, grid reports
    make views LAYOUT_RUN=74           # views, model check and manifest
    make release CHECK_THREADS=11      # sign-off with the release bars

``make release`` alone builds the layout first when ``build/`` is empty.
