.. ====================================================================
.. r03_placement_repair.rst
.. Placement with timing repair at full size
.. ====================================================================

====================================
r03: placement with timing repair
====================================

1. Cause
========

The placement of r01 missed setup by 90.7 ps at the SS corner. The worst
paths were adder chains in the estimators, the bank pipelines, the
derotator multiply and the half-band units, whose small full adders drove
5 to 6 fF at up to 200 ps of slew. A first trial that repaired before
legalizing reached +11 ps, but legalizing then moved cells by up to
10.6 um and WNS fell back to -47 ps.

2. Fix
======

The placement stage now runs global placement, port buffers,
``repair_design``, a first detailed placement, ``repair_timing -setup``
at SS with the functional constraints (utilization capped at 75%), a
second detailed placement and mirroring. It stops if SLVT exceeds 28% of
the cells.

3. Result
=========

The RTL is that of commit 367c17b and the flow that of commit e127339.
Timing is func mode with scan flops, 5% OCV, 21 ps setup and 8 ps hold
uncertainty, ideal clocks and placement parasitics.

=============================  ============  ============
Figure                         r01 (before)  r03 (after)
=============================  ============  ============
WNS, SS setup                  -90.7 ps      +13.5 ps
TNS, SS setup                  -4,257 ps     0
Failing setup endpoints        185           0
WNS, SS hold                   not run       +31.1 ps
WNS, FF hold                   not run       -8.4 ps
Placed standard cells          127,290       126,509
SLVT share                     7.0%          9.7%
Utilization after placement    67.5%         67.5%
=============================  ============  ============

The 57 hold misses at FF are all lag memory inputs (``wdata_in``,
``waddr_in``, ``raddr_in``) against the macro's 50 ps hold time, with
clocks still ideal. Hold is repaired after the clock tree, so the miss
stands in the pending list as ``placed_hold_fast``.

The broadcast check times both broadcasts as single-cycle paths with no
exception. ``afe_q`` reaches 428 endpoints with a worst slack of
+38.7 ps, and ``commit_q`` 8,706 endpoints (7,884 cleared bank
registers, all 29 bank clock-gate enables and all 8 lag memory write
enables) with +68.7 ps. None of the six path exceptions of the
functional constraints touches either broadcast.

The early sign-off run on the placed DEF passed lock, placement (taps),
exceptions, constrained endpoints and SDC in both modes. The floorplan
check passed all 45 rules. The placed netlist was proved equal to the
RTL, with ``scan_en`` held at 0, in 74 s.

4. Checks seen to fail
======================

Each of the project's own checks was run once on a bad input:

* the floorplan check on a DEF with the H4 macro flipped (one failure,
  orientation) and moved by 2 um (two failures),
* the broadcast check with a multicycle path from ``commit_q``, with a
  false path to a ``wen_in`` and a maximum delay from ``afe_q``, and
  with a 600 ps clock,
* the slack check on a summary with an unlisted hold miss,
* the equivalence run on a database with one AND2 swapped for an OR2
  (not equivalent, exit 1, after 521 s).

5. Not run
==========

Clock trees, hold repair, routing and extraction. All slacks above rest
on placement estimates and a lag memory model with a typical view only,
so the macro's timing is an estimate.
