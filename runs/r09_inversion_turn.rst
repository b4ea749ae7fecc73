.. ====================================================================
.. r09_inversion_turn.rst
.. Layout of release 2.2 with the turned inversion test
.. ====================================================================

=====================================================
r09: layout of release 2.2, turned inversion test
=====================================================

1. Change
=========

Each bank turns sample ``n`` of its stream by ``(-j)^n`` to remove the
standard's chip rotation (specification, section 6.2). Where a
sub-band preamble's chips fall between the stream's samples, the
splitter's filters spread a chip over two neighbouring samples, a
block can peak on either, and the bank's values of the same chips on
samples ``n`` and ``n + 1`` differ by ``-j``. The trackers accept a
periodic peak at ``N - 1``, ``N`` or ``N + 1`` samples, and release 2.1
judged the sign inversion on ``Re(v * conj(value_h))`` whatever that
distance was. A -Ga block that peaked one sample off the period could
then be missed, so the preamble got no decision and the winner was
dropped 2,048 cycles later, and false inversions showed inside the
training field.

The test is now made on ``Re(v * conj(value_h) * j^(d - N))``
(specification, section 9.4). The trackers report a periodic peak at
``N - 1`` or ``N + 1`` from the low two bits of the distance, and the
arbiter registers the short products of both Re and Im of the product
in the cycle of the peak and takes the sign of ``Re p``, ``-Im p`` or
``Im p`` in the next cycle (8339f56). The flow scripts are those of
r08.

The turn on the stored value alone, with the six products of release
2.1, would have put a swap of the old value's parts, selected by the
new peak's lane, on the path into the products. That path had +15.7 ps
at SS in r08, and the lane arrives from the bank, so the products of
both parts are registered instead, and the choice is made on the
registered flags.

2. Synthesis and floorplan
==========================

The figures below compare the synthesized netlists.

=========================  ============  ============
Figure                     r08 (2.1)     r09 (2.2)
=========================  ============  ============
Cells                      120,171       121,077
Registers                  43,253        43,359
Cell area (um2)            22,682.0      22,853.7
Mode arbiter cells         9,566         11,704
Starting utilization       66.57%        67.03%
=========================  ============  ============

The utilization is that of the scan stage (``make routed-targets``), in
the locked outline of 579 rows of 4,636 sites. An outline sized for 66%
from the r09 netlist would have 583 rows of 4,667 sites (about
41,458 um2), above the die area limit, so the outline is kept and the
miss of the 0.5-point tolerance (0.53 points) stays listed in
``signoff/pending`` under ``start_utilization``. The floorplan check
passes (45 of 45 rules, 68.0% placed against 66% within 3 points).

3. Stages
=========

Slack is in ps, on the flow's estimates up to the clock tree and on the
flow's extraction after routing.

=================  ==========  =========  ==========  =========  ==============================
Stage              SS setup    SS hold    FF setup    FF hold    Note
=================  ==========  =========  ==========  =========  ==============================
Placement          +14.1       +8.3       +239.5      -5.4       ideal clocks, listed pending
Clock tree         +5.2        +21.3      +200.8      +9.2       skew 23.4 ps
Final              +3.9        +24.1      +206.7      +8.0       0 unrouted nets
=================  ==========  =========  ==========  =========  ==============================

Global routing started with 2,564 tracks over on 1,879 gcell edges and
ended with none after five extra rounds (218, 52, 22, 4, 2, then 0),
the tightest area at 95% of what detailed routing can fill (87% in
r08). Detailed routing went from 9,295 violations to 0 in seven
rounds, with no antenna violation.

The routed block has 135,245 logic cells, 14,814 of them SLVT (11.0%,
7.6% in r08), and a final utilization of 70.37%. The broadcasts stay
single-cycle: ``afe_q`` reaches 428 endpoints with +46.3 ps at SS and
``commit_q`` 8,771 with +111.2 ps (``make routed-targets``). The worst
path of the block at the flow's final report runs in the derotator.
The paths through the new product registers keep +13.0 ps into
``desc_time`` and +13.7 ps into ``cross_re_mid_q``, against +15.7 ps
for the worst product path of r08.

4. Sign-off
===========

The whole sign-off of this layout is run s19 (SIGNOFF PASS, 28
checks): setup at SS +14.67 ps, hold at FF +5.67 ps, the shift mode
+380.6 ps, core clock skew 23.9 ps, IR drop 1.76% and 1.72%, 158.7 mW.
Its record gives the figures beside those of release 2.1.

5. Own scripts
==============

In s19 and on this database the routed slack, targets (with the
utilization miss listed), floorplan rules, placed and clock-tree slack
and skew, the equivalence of the routed and of the placed netlist, the
four-state reset runs on the RTL and on the routed netlist and the
shift simulation through the 33 chains passed. The views check failed
on the demodulator outputs, by 21.3 ps of setup and 14.5 ps of hold
beyond the block's own figures, against 10 ps allowed (s19 record).

6. Changes not analysed
=======================

The ``scan_en`` buffer tree has 1,162 cells, against 2,341 in r08 and
1,168 in r07 (cells by unit, ``make units``), so the growth of r08 is
gone. Its cause was not traced in r08 and was not traced here.
