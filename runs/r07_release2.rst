.. ====================================================================
.. r07_release2.rst
.. New layout of release 2.0 from rtl/
.. ====================================================================

==============================
r07: layout of release 2.0
==============================

1. Change
=========

Release 1.3 was the layout of 1.0 with three ECO stages on it. Three
functional defects and an untimed scan enable called for changes in
every correlator bank, in a bank's detection register, in the ring
node and in the shift constraints, which the 63 spare clusters of 1.2
could not carry. The function of 1.1 and 1.3 was therefore folded into
``rtl/`` (commit 0ba8c04), the mends were made there (49a6701), and the
block was laid out again from it with the flow of 1.0.

=====================================  ==========================================
Change                                 Where
=====================================  ==========================================
Banks matched to the sequences as      ``golay_stage`` delays the ``b`` branch,
sent (time-reversed recursion)         ``golay_bank`` folds the signs, the metric
                                       negates ``a`` at length 256
``dm_det`` keeps the hit of ``c + 1``  ``golay_lane_select`` clears ``det`` by
                                       reset alone
Stale status after a ring reset        ``ring_node`` drops the request found in
                                       flight at the release
``scan_en`` timed in the shift mode    ``constraints/shift.sdc``,
                                       ``flow/scan_hold.tcl``
Locked outline kept                    ``flow/floorplan.tcl`` (562b74d)
=====================================  ==========================================

The figures below are of the build at commit afc37f1 with eight
threads. The same flow at 562b74d, on the machine used before this one,
gave the same final slacks.

2. Synthesis and floorplan
==========================

Synthesis gave 119,642 cells, 43,239 of them registers, and 22,597.6
um2 of cell area, against 119,278 cells for 1.3. The floorplan had
sized the core from the netlist for 66%. With this netlist that gives
580 rows of 4,643 sites and a die of 41,041 um2, above the limit of
40,912 um2, so the floorplan now keeps the locked outline of 579 rows
of 4,636 sites (die 254.664 by 160.650 um, 40,911.8 um2) and prints the
starting utilization that results::

    floorplan: cells 23548.2 um2, macros 2247.2 um2, core 250.344 x 156.330 um
    (579 rows of 4636 sites), 580 rows of 4643 sites at 66%, starting
    utilization 66.26%

The floorplan check passes it (66% with a tolerance of 0.5 points, 45
of 45 rules).

3. Stages
=========

Slack is in ps, on the flow's estimates up to the clock tree and on the
flow's extraction after routing.

=================  ==========  =========  ==========  =========  =============================
Stage              SS setup    SS hold    FF setup    FF hold    Note
=================  ==========  =========  ==========  =========  =============================
Placement          +14.45      +19.78     +232.76     -4.82      ideal clocks, listed pending
Clock tree         +11.6       +15.3      +206.7      +9.5       131,712 cells, 9.8% SLVT
Global route       +2.4        -6.6       +212.9      -2.4       before repair
Final              +10.0       +23.0      +214.2      +9.3       0 unrouted nets
=================  ==========  =========  ==========  =========  =============================

Global routing started with 3,021 tracks over on 1,991 gcell edges and
ended with none after three extra rounds (158, 29, 5, then 0), the
tightest area at 93% of what detailed routing can fill. Detailed
routing went from 9,130 violations to 0 in six rounds, with no antenna
violation. Final utilization is 70% (27,257 um2), with 133,941 logic
cells, 12,918 of them SLVT (9.6%).

Hold repair on the routed block added 7,458 cells, the largest kind of
added cell. The placed hold miss at FF (-4.8 ps with ideal clocks) is
repaired by the clock tree stage, as before, and stays listed in
``signoff/pending`` for the placement check.

4. Broadcasts and scan enable
=============================

The commit reaches 8,771 endpoints and the sample register 428, both
single-cycle paths with no exception. On the routed block their worst
setup slacks at SS are +102.3 ps (``commit_q``) and +40.1 ps
(``afe_q``), from ``make routed-targets``.

``scan_en`` is now timed in the shift mode as an input of both domains
with 2 ns (40% of the 5 ns shift period). Before 49a6701 it was held at
1 by case analysis and no path from the port was timed. ``make paths``
on the sign-off's extraction of run s15 gives its worst paths::

    20 worst setup paths of the shift mode from scan_en at SS
    1       925.16     15  port             ring_node        scan_en -> u_ring_node.cfg_data[70]$_DFFE_PP_/SE
    20 worst hold paths of the shift mode from scan_en at FF
    1         5.48      2  port             derotator        scan_en -> u_derotator.word_data_q[16]$_SDFF_PP0_/SE

A first partial sign-off of this layout (``--only timing``, on the
machine used before this one) failed its ``constrained`` check: the
pairs from one clock's arrival of ``scan_en`` to the other domain's
loads were false paths. afc37f1 bounds them by one shift period with
``set_max_delay -ignore_clock_latency`` and takes them out of the hold
check only, as for the other crossings. The whole sign-off of this
layout is run s15.

5. Views
========

The views check of the two-instance top failed on the demodulator
outputs: the top read 11.9 ps more setup slack at SS than the block.
A model written from the functional constraints without their
``set_timing_derate`` lines has the same tables as the hand-off model,
so the models carry no OCV derate, although the check's comment said
that they did. The check now derates the models' arcs at the top as
the block derates its cells (0ea91e2). The demodulator outputs then
read less slack at the top than in the block, which is safe, but by
more than the tolerance of 10 ps.

=========================  ==========  ==========  ===========
Port group                 Top         Block       Difference
=========================  ==========  ==========  ===========
afe inputs, SS setup       +87.0       +81.9       +5.2
dm outputs, SS setup       +97.9       +111.5      -13.6
ring_out outputs, SS       +5,732.7    +5,739.3    -6.6
afe inputs, FF hold        +9.8        +8.8        +1.0
dm outputs, FF hold        +32.9       +47.9       -15.0
ring_out outputs, FF hold  +62.7       +65.8       -3.2
=========================  ==========  ==========  ===========

The rest of the difference comes from the top's virtual clocks, which
clock the demodulator at the earliest register arrival inside the
instance, where the block's budget counts from the register nearest the
mean. The miss is listed in ``signoff/pending`` under
``views_dm_outputs``. Releases 1.0 to 1.3 passed the check without the
derate; with it they were not run.

6. Not run
==========

The two-channel block was not laid out again. Cells by unit and the
insertion delays are in ``make units`` and ``make insertion`` on this
database.
