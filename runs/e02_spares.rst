.. ====================================================================
.. e02_spares.rst
.. Trial of ECO 2, spare cells on the 1.1 database
.. ====================================================================

=========================================
e02: trial of ECO 2 on the 1.1 database
=========================================

1. What ran
===========

``make eco2 THREADS=8`` on a copy of the release 1.1 final database, in
``build/eco2/``, after ``make`` and ``make eco1`` had rebuilt releases
1.0 and 1.1 from commit 5dd73d7. The stage is deterministic: its final
DEF (md5 ``1fa42e59...``) and netlist (md5 ``1bbfe119...``) came out
the same at six and eight threads and on a second machine. The goal
figures come from ``signoff run signoff/golay_sync_eco2.toml --only
frozen,goals,drc`` on that database, and the checks from the project's
scripts (``make eco2-reach``, ``eco2-targets``, ``eco2-routed`` and the
rest of ``make ci``).

2. What the stage reported
==========================

The stage's own log, in order::

    eco2: grid of 10 x 6, pitch 25.0 x 26.1 um
    eco2: grid point r0c3 moved from (89.8, 15.2) to (90.9, 15.2) beside a macro
    eco2: grid point r0c5 moved from (139.8, 15.2) to (141.9, 15.2) beside a macro
    eco2: grid point r0c7 moved from (189.9, 15.2) to (192.9, 15.2) beside a macro
    eco2: 63 clusters, 1260 spare cells, 126 spare flops
    eco2: legalization: 0 cells of 1.1 moved
    eco2: 2205 spare inputs tied low
    eco2: 515 ungated leaves
    eco2: 16 segments, 16 flops of 1.1 with a new scan input
    eco2: 432 nets routed again
    eco2: routed spares: fast setup WNS 210.6 ps TNS 0.0 ps, hold WNS -4.6 ps TNS -16.1 ps
    eco2: after repair: slow setup WNS 7.4 ps TNS 0.0 ps, hold WNS 20.2 ps TNS 0.0 ps
    eco2: after repair: fast setup WNS 210.6 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps
    eco2: 43360 flops on 33 chains

Detailed routing of the 432 nets ended with no violation at its first
attempt, so the pin-access fallback was not needed. Hold repair added
19 LVT buffers on the new scan hops, whose worst hop came out of
routing at -4.6 ps at FF.

3. Decisions
============

1. Grid points under the macros' halo were first skipped. Registers
   beside the macros were then 32.7 um from a complete cluster, over
   the 30 um of the plan. The three points now move 1.1 to 3.0 um
   sideways, beside the macro, and the largest distance is 25.4 um.
2. Spare flops take the ungated leaf with the fewest sinks whose driver
   lies within 20 um. The chosen leaves had 13 to 31 sinks before, 77
   leaves took spares (37 one, 32 two, 7 three, 1 four), and no driver
   is more than 20 um from its spare.
3. One insertion a cluster would have rewired 126 flops of 1.1, each an
   exception of ``frozen``. Segments of two by two squares rewire 16.
4. The spares are LVT. In the worked fix of the specification (section
   20.7), the RVT OR2 left 14.4 ps of setup and the LVT one 37.1 ps.

4. Before and after
===================

The table compares release 1.1 (run s09 for the sign-off figures, the
flow's extraction otherwise) with the ECO 2 block of this trial.

==================================  ============  ============
Figure                              1.1           ECO 2 (e02)
==================================  ============  ============
Setup WNS, SS, flow extraction      +7.5 ps       +7.4 ps
Hold WNS, FF, flow extraction       +6.8 ps       +6.1 ps
Logic cells                         134,210       135,489
Spare cells                         0             1,260
Hold buffers of the ECO             n/a           19
Flops on chains                     43,234        43,360
Final utilization                   69.71%        70.07%
SLVT share                          8.2%          8.1%
``commit_q`` worst setup slack      +116.4 ps     +116.8 ps
1.1 cells moved or resized          n/a           0
Registers, largest reach            n/a           25.4 um
Registers, 95th-percentile reach    n/a           21.3 um
==================================  ============  ============

The reach check (``make eco2-reach``) reported::

    Largest cluster spread           6.1 um  r0c7
    largest                       25.4 um  r5c1  g_hyp[6].g_used.u_bank.stage[7].u_stage.u_delay_line.tap[15].stored_q[13]$_DFF_P_
    95th percentile               21.3 um
    mean                          12.6 um
    PASS spare_reach: 43,234 registers within 30.0 um of 63 complete clusters, largest 25.4 um

It was seen to fail on four bad inputs made from this database: no
spares, one cluster missing a cell, a region's clusters removed, and
the reach bound set to 10 um.

5. Goals
========

The partial sign-off run measured 1,279 cells added (1,260 spares and
19 hold buffers), none removed, resized or moved, and 582 nets routed
again. ``frozen`` passed 8 of 8 items, with 126 changes allowed on the
clock tree (the spare flops) and 142 on the logic (the spare flops and
the 16 rewired flops), and ``drc`` passed on its draw of 89 windows.
The goals (specification, section 20.8) are at most 1,402 cells added,
none removed, resized or moved, and 700 nets routed again.

6. CI
=====

``.ci/run`` on a clean clone of commit a40e512 with an empty home
folder passed 30 of 30 steps in 12.1 minutes (725 s), beside the
partial sign-off run of section 5, on the replacement 15-core machine.
The same steps took 37.5 minutes on the earlier machine, beside a
sign-off run. The shift simulations of 1.0 and 1.1 and the views of
every release with their check moved to ``make signoff``.

7. Not checked here
===================

The worked fix was timed on placement estimates, with no routing of
the edit. The picture ``e02_spares.png`` shows the clusters of this
trial, marked on the die (``make picture-release``).
