.. ====================================================================
.. s13_eco3_signoff.rst
.. Whole sign-off of ECO 3 and its own scripts
.. ====================================================================

==========================================
Run s13: whole sign-off of golay_sync_eco3
==========================================

Run s13 is ``signoff run signoff/golay_sync_eco3.toml -j 6 --record``
on the working tree at commit 5593d3a, on the trial e05 layout (final
DEF md5 ``70b2f2fd``, netlist ``ee6a5a38``), with the ECO 3 bench,
sources and resynthesized netlist of that commit. It is not a release
run: the layout was built in the working tree, not on a clean clone,
and releases 1.0 to 1.2 were not signed off in it. It took 84.8
minutes with 18.5 GB in its largest process, beside the CI dry run
below.

1. Verdict
==========

The run gave SIGNOFF PASS with 29 checks passed and antenna, rebuilt,
levels, faults and record not applicable:

    PASS  frozen       17 of 17 items passed, 1096 s
    PASS  equiv        6 of 6 items passed, 1010 s
    PASS  slack        36 of 36 items passed, 1792 s
    PASS  gatesim      24 of 24 items passed, 4397 s
    PASS  mutants      2 of 2 items passed, 5044 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS golay_sync_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes in the base layers, placement, ports, pins,
pin order, outline and clock tree, and 0 on each held layer from V4 to
M9. The goals held: 0 cells added, removed, resized and moved, and 34
nets routed again against a bound of 34. ``equiv`` proved the layout's
netlist against the resynthesized 1.3 netlist, ``rtl`` against the 1.3
RTL (1,809 of 131,044 points on random cycles, as in every release),
and the gate-level bench passed all 12 runs on the layout's netlist.
``crossings`` found no crossing that its entries do not name, so both
changes stay inside their clock domains. The ``routing`` check notes
that nets with a non-default rule were held to the LEF's spacing, not
to the rule's; the final stage's own spacing check covers the rule on
the fix's wires (trial e05, 0 close calls).

2. Before and after
===================

The figures below are from s13 beside run s11, the whole sign-off of
release 1.2, and from the project's scripts on e05 beside e03.

==================================  ==============  ==============
Figure                              1.2             1.3
==================================  ==============  ==============
Setup, func, SS                     +14.26 ps       +14.26 ps
Hold, both modes, FF                +4.36 ps        +4.36 ps
Setup, shift, SS                    +424.2 ps       +424.2 ps
Clock slew, TT                      40.8 ps         40.8 ps
Port-register skew, SS              8.4 ps          8.4 ps
IR drop, VDD / VSS                  1.75% / 1.71%   1.75% / 1.71%
Power, workload window, TT          157.416 mW      157.417 mW
Wire length                         558,328 um      558,535 um
Coverage, lines / branches          99.8% / 99.5%   99.8% / 99.5%
Mutants, all / control              28/30, 20/20    28/30, 20/20
Cells added, removed, resized,      1,290, 0, 0, 0  0, 0, 0, 0
moved
Nets routed again                   648             34
Spares taken                        0               15
Masks changed from the release      every layer     M1 to M4, V1 to V3
before
==================================  ==============  ==============

The worst setup path is still the splitter path of 1.0, and the worst
hold the spare scan hop of 1.2 (``spare_r0c5_flop_1`` to
``spare_r1c5_flop_0``). No path of the fix is the block's worst: at
sign-off the core-clock paths through the new gates keep at least
+101.3 ps of setup and +26.7 ps of hold (specification, section 21.5,
from ``make eco3-fix-signoff``). The two surviving mutants are those
of every release (16 and 28), and none lies in the logic of the fix.
The lines and branches that the bench leaves uncovered are the same
three as in 1.2.

3. Own scripts on 1.3
=====================

On the same layout, outside the sign-off, these passed: ``make
eco3-routed`` (0 violations on the routed nets, flow setup +7.35 ps,
hold +5.34 ps), ``eco3-targets`` (skew 18.5 ps, utilization 70.07%,
SLVT 8.1%, ``afe_q`` +54.6 ps, ``commit_q`` +117.1 ps),
``eco3-floorplan`` (45 of 45), ``eco3-endpoints`` (PASS at both
corners), ``eco3-reach`` (15 spares in use, reported without a bar),
``eco3-masks`` (M1 to M4, V1 to V3), ``eco3-masks-fail``,
``eco3-reset-x``, ``eco3-reset-x-netlist``, ``eco3-scan-sim`` (33
chains), ``eco3-equiv``, ``eco3-cones``, ``eco3-units``, ``eco3-paths``
and ``eco3-fix-signoff``. Each ran on e05 or on its netlist, which is
that of e04, in the working tree or in the CI dry run below.
``make handoff`` wrote the 1.3 views and ``make views-check`` passed
at the block and at the two-instance top in both corners, the top
within 9.1 ps of the block (as 1.2).

4. CI dry run
=============

``.ci/run`` on a clean clone of 5593d3a with an empty build folder and
an empty home passed 44 of 44 steps in 59.8 minutes, beside s13, with
3.8 GB in its largest process. That is over the aim of 30 minutes; the
ECO 3 steps (bench, stage, checks) added about 17 minutes to the 1.2
list. A second dry run, on a clean clone of 1539c79 (the fix's sign-off
timing report, the lists of ``make signoff`` and documents on top),
passed 44 of 44 in 55.3 minutes alone.

5. Not run
==========

The release run of 1.3, ``make signoff`` of all four levels on a clean
clone, was not made, and no release 1.3 exists yet. DRC ran on the draw
of 89 of 442 windows, as in every whole run.
