.. ====================================================================
.. r08_rotation.rst
.. Layout of release 2.1 with the chip rotation removed
.. ====================================================================

=================================================
r08: layout of release 2.1, chip rotation removed
=================================================

1. Change
=========

The standard sends each chip of the burst turned by pi/2 against the one
before. Release 2.0 removed no turn, so on a rotated block each bank
reached a third to a half of its peak metric, in two peaks 8 samples
either side of the block's end, and the descriptor time came out wrong
or nothing was selected. Each bank's quantizer now turns sample ``n`` of
its stream by ``(-j)^n`` ahead of the saturation (specification, section
6.2). Nothing else in ``rtl/`` changed, and the flow scripts are those
of r07.

A first version negated the 3-bit values by one's complement after the
clip (commit a1a8fe0). Its review found that a zero sample then became
-1 on every negated value, so silence gave metrics of up to 48 (review
table, W1). The turn is now exact on the 8-bit samples (861226a), and
this record is of that netlist. The first version was laid out to the
end with the same flow (0 router violations, SS setup +8.8 ps, FF hold
+8.1 ps), and its database was then replaced.

2. Synthesis and floorplan
==========================

The figures below compare the synthesized netlists.

=========================  ============  ==========================  ============
Figure                     r07 (2.0)     One's complement, a1a8fe0   r08 (2.1)
=========================  ============  ==========================  ============
Cells                      119,642       119,653                     120,171
Registers                  43,239        43,253                      43,253
Cell area (um2)            22,597.6      22,635.1                    22,682.0
Starting utilization       66.26%        66.45%                      66.57%
=========================  ============  ==========================  ============

The utilization is that of the scan stage (``make routed-targets``), in
the locked outline of 579 rows of 4,636 sites (die 40,911.8 um2). An
outline sized for 66% from the r08 netlist would have 581 rows of 4,651
sites, above the die area limit, so the outline is kept and the starting
utilization misses its tolerance of 0.5 points by 0.07. The miss is
listed in ``signoff/pending`` under ``start_utilization``. The
floorplan check passes (45 of 45 rules, 67.6% placed against 66% within
3 points).

3. Stages
=========

Slack is in ps, on the flow's estimates up to the clock tree and on the
flow's extraction after routing.

=================  ==========  =========  ==========  =========  ==============================
Stage              SS setup    SS hold    FF setup    FF hold    Note
=================  ==========  =========  ==========  =========  ==============================
Placement          +18.1       +19.8      +229.5      -2.4       ideal clocks, listed pending
Clock tree         +9.0        +17.0      +206.1      +7.6       skew 14.6 ps
Final              +8.1        +20.6      +190.5      +9.3       0 unrouted nets
=================  ==========  =========  ==========  =========  ==============================

Global routing started with 967 tracks over on 839 gcell edges and ended
with none after two extra rounds (101, then 6, then 0), the tightest
area at 87% of what detailed routing can fill. Detailed routing went
from 9,060 violations to 0 in six rounds, with no antenna violation.
The one's-complement netlist had ended global routing with two gcell
edges one track over the adjusted capacity, on M6 over the eastern pin
edge of the H5 macro, with free tracks left.

The routed block has 134,024 logic cells, 10,137 of them SLVT (7.6%),
and a final utilization of 69.69%. The core clock skew on the routed
block is 18.0 ps, and the broadcasts stay single-cycle: ``afe_q``
reaches 428 endpoints with +38.8 ps at SS and ``commit_q`` 8,771 with
+84.4 ps (``make routed-targets``).

4. Sign-off timing
==================

A partial sign-off (``--only slack,electrical,clocks,sdc,constrained,
exceptions``) on this layout passed its six checks::

    setup_slack_func_SS_ns=0.013799  hold_slack_func_FF_ns=0.009016
    setup_slack_shift_SS_ns=0.420688 clock_skew_ns=0.016136
    port_skew_ns=0.008782            clock_slew_ps=33.912

The whole sign-off of this layout is run s17.

5. Own scripts
==============

On this database the routed slack, targets (with the utilization miss
listed), floorplan rules, placed and clock-tree slack and skew, the
equivalence of the routed and of the placed netlist, the four-state
reset runs on the RTL and on the routed netlist, and the shift
simulation through the 33 chains passed. The four-state RTL run first
failed on this RTL, because its H6 preamble was sent without the
rotation, and passes with the rotation (d501dfb).

6. Changes not analysed
=======================

Two figures moved more than the change explains, both still met. The
``scan_en`` buffer tree has 2,341 cells against 1,168 in r07 (cells by
unit, ``make units``), and the worst AFE input in the views check's
block timing has +19.6 ps of setup at SS (``afe_valid``) against +81.9
ps in r07. Neither path passes through a quantizer. The AFE path runs
from ``afe_valid`` through three hold buffers that the repair placed ahead
of ``u_sample_in.afe_q[22]``, whose clock arrives 40 ps before the
reference register's, so the input's minimum delay of 0 needed hold
margin there. Why the repair chose that register in r08 and not in r07,
and the cause of the larger ``scan_en`` tree, were not traced.

