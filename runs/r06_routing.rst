.. ====================================================================
.. r06_routing.rst
.. First routing of the block to GDS
.. ====================================================================

============================
r06: routing
============================

1. Change
=========

The clock tree stage now also repairs hold on the scan hops. The
functional constraints hold ``scan_en`` at 0, which left every SI pin
untimed, so the stage lifts that case analysis and takes the paths that
start at ``scan_en`` out of the timing. Before repair the worst hold was
-37.0 ps at SS and -35.8 ps at FF, on SI pins of bank H6. Repair sized
4,337 cells and added none.

Four stages follow the clock tree: global routing with repair on routed
estimates, detailed routing, a repair stage on the extracted routed
block that reroutes only what it changes, and the final stage with
filler cells, the final database, netlist and parasitics. The merged
GDS is streamed from the final DEF by the layout viewer.

2. Detailed routing at the lag memory pins
==========================================

Global routing left one gcell edge one track over the adjusted
capacity, with free tracks left, and no overflow. The first detailed
route ended with 743 violations after four rounds, all at the pin edges
of the lag memories.

==========================  =====  ================================
Violations left             Count  Layer
==========================  =====  ================================
Metal spacing               313    M4
End-of-line spacing         138    M4
End-of-line keep-out        118    M4
Short                       74     M4
Corner spacing              67     M4
Cut spacing, other          33     V3, V4, V5, M5
==========================  =====  ================================

Of the 743, 532 paired a signal with ``VDD`` or ``VSS`` on M4, and the
core grid has no M4, so they were the macros' own supply stripes. Each
memory pin is a 24 nm square on M4 at the macro edge, 24 nm from the
nearest stripe, and many pins line up with a stripe. Where the router
dropped a via onto a pin to reach M5, which is free over the macro, the
via's M4 enclosure came closer than the spacing rules allow. Pins that
were left by a straight M4 wire were clean. The H6 pair, with 243 and
253 markers on its two pin edges, sits in the busiest corner of the die.

Routing the 1,658 memory nets first changed nothing (771 violations).
The route stage now blocks M5 in a strip of 0.25 um on both sides of
each pin edge before global routing, so every pin is left on M4 before
its wire climbs. Detailed routing then ended with no violation, in
under a minute at eight threads.

3. Extracted timing
===================

The first extraction of the routed block read hold at -29.4 ps (SS)
and -22.4 ps (FF), on paths from ``scan_in`` ports to the first flop of
their chains, and a repair in the same session found nothing to repair.
The port delays refer to the register nearest the mean clock arrival,
and that reference is timed wrongly after an extraction until its SPEF
is read back. The repair and final stages now write the SPEF and read it
again. The same database then reads hold at +20.1 ps (SS) and +7.9 ps
(FF), and the repair stage has nothing to do.

4. Result
=========

The RTL is that of commit 367c17b. Figures are the project's own
timing on extracted wires, at the slow corner for setup and skew.

================================  ==============  ==============
Figure                            r05 (cts)       r06 (routed)
================================  ==============  ==============
Cells, without fillers            130,519         137,697 [1]
Utilization                       n/a             69.3%
SLVT share                        8.1%            8.0%
WNS setup, SS                     +11.5 ps        +9.5 ps
WNS hold, SS                      n/a             +20.1 ps
WNS hold, FF                      +5.4 ps         +7.9 ps
Core clock skew                   14.7 ps         31.9 ps
``afe_q`` worst slack             +55.4 ps        +54.6 ps
``commit_q`` worst slack          +107.0 ps       +116.7 ps
Global routing overflow           n/a             0
Router violations                 n/a             0
Unrouted nets                     n/a             0
Wire length                       n/a             540,619 um
================================  ==============  ==============

[1] Instances with taps and the eight macros; 132,899 logic cells.

Skew after routing is the spread of the extracted clock arrivals over
the 42,836 register clock pins, 171.9 to 203.8 ps, and is under the
60 ps limit. The r05 figure was on placement parasitics.

Correction, found later by the review of the integration notes: the
skew script extracted the block in its own session and never read the
extraction back, so the timer saw no clock wires and the 31.9 ps above
is wrong. With the stage's SPEF read back (commit d8ba03c), the same
layout gives 18.5 ps over the same pins, at 264.7 to 283.1 ps.

5. Checks seen to fail
======================

The project's checks that are new with routing were each run once on a
bad input:

* the router violation check on the report of the first detailed
  route, with its 743 violations;
* the utilization check with the placed database taken as the start
  (67.18%, outside 66% +- 0.5 points);
* the SLVT check on a copy of the final database with every buffer and
  inverter swapped to its SLVT twin (32.1%, over 28%);
* the four-state reset simulation on a copy of the RTL in which the
  derotator's ``out_valid`` has no reset and holds its own value:
  ``dm_valid`` is unknown from core edge 16 on, and the run fails.

The skew, broadcast, floorplan, slack and equivalence checks were seen
to fail in r03 and r04, and the shift simulation in r05.

6. Not done in this run
=======================

The router and the project's scripts time the functional mode. Shift
mode is timed only by the sign-off run. The abstract and the timing
models are written by ``make handoff`` from this database.
