.. ----------------------------------------------------------------------------
.. 07_global_route.rst : global route capacity by layer
.. ----------------------------------------------------------------------------

======================================
Run 10: global route capacity by layer
======================================

1. Setup
========

The global router was run alone on the clock tree database of run 9, with
signals on Metal1 to TopMetal1, the cell-grid tracks of the floorplan (0.48 um
in x, 0.42 um in y on Metal1 to Metal5) and different capacity reserves by
layer. Each try took about 10 s on 8 threads and was judged by its overflow
and its timing on the global routes.

2. Results
==========

The reserve that the IHP notes advise for large blocks overflowed here, since
over the macro bands only Metal5 and TopMetal1 are left and TopMetal1 is 40%
strap already.

=============================================  ==========  ===============  ==========
Reserve (Metal2, Metal3, Metal4, M5, TM1)      Overflow    TopMetal1 part   Slow WNS
=============================================  ==========  ===============  ==========
0.65, 0.5, 0.15, 0.15, 0.15                    13,106      3,534            -2.47 ns
0.3, 0.3, 0.15, 0.15, 0.15                     5,277       2,701            -4.40 ns
0.3, 0.3, 0.1, 0, 0                            1,653       0                -3.10 ns
0.15, 0.15, 0.05, 0, 0                         95          0                -2.45 ns
none                                           16          0                -1.31 ns
=============================================  ==========  ===============  ==========

The route stage takes 0.15, 0.15, 0.05, 0 and 0, which keeps some room for
pin access in the channels. The tightest gcells lie at the macro pin rows and
in the 10 um strip at the east edge, which carries the nets between the east
macros of bands 3 and 4.

3. Timing on the global routes
==============================

Setup at the slow corner reads 2 to 4 ns worse on the global routes than on
the placement estimate. The worst paths end in one long net each, routed
around a macro band:

::

    _33356_/Y (sg13g2_a22oi_1)   cap 0.553 pF   slew 7.110   delay 4.636
    u_seq.scan_position[6] -> u_proj.u_merge.top_in[42]      -3.101 slack (VIOLATED)

The route stage therefore repairs slew and timing on the global routes and
routes the touched nets again before detailed routing. Not every such net is
caught there, so the ECO round on the extracted wires follows (runs 11 to 13).
The overflow was not brought to zero: detailed routing cleared the rest in
every run so far.
