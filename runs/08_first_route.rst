.. ----------------------------------------------------------------------------
.. 07_first_route.rst : first detailed route and ECO round
.. ----------------------------------------------------------------------------

==========================================
Run 11: first detailed route and ECO round
==========================================

1. Setup
========

The route stage (``flow/route.tcl``) and the ECO round (``flow/eco.tcl``)
ran for the first time on the clock tree database of run 9, with the capacity
reserve of run 10. Both time the slow and fast corners in one session.

2. Route
========

Global routing, the repair on the global routes, antenna repair, filler
placement and detailed routing ran in 3 min 17 s on 8 threads. The router
ended with no violation and the antenna check found none.

::

    [INFO DRT-0199]   Number of violations = 1.
    ...
    route: antenna_nets 0
    route: drc_violations 0

3. A timing report without parasitics
=====================================

The stage reported a functional setup slack of -0.095 ns after routing. The
ECO round, which read the same wires as a SPEF file, found -1.100 ns and 52
pins over their slew or load limit. ``extract_parasitics`` alone does not hand
the result to the timer, so the stage had timed the global-route estimate.
The stage now extracts with ``-for_timing``, and the ECO round writes the
extraction to a SPEF file and reads it back, so that the nets that a round
leaves alone keep their extracted values.

4. ECO round
============

The round locks every standing cell, repairs slew, load, setup and hold on
the extracted wires, places the new and resized cells, removes the wires of
every net that they touch and routes those again. The table below gives the
functional mode at the slow corner before and after it.

======================  ===========  ===========
Figure                  Before       After
======================  ===========  ===========
Setup WNS               -1.100 ns    +0.503 ns
Hold WNS (both corners) -0.018 ns    +0.089 ns
Pins over slew or load  52           2
Router violations       0            0
Rerouted nets                        6,851
======================  ===========  ===========

The round took 2 min 16 s. Its extraction still used the platform's default
pattern rules; run 13 moves it to the rules and cut resistance that sign-off
uses.
