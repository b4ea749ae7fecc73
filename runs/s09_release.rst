.. ====================================================================
.. s09_release.rst
.. Release 1.1 run on a clean clone
.. ====================================================================

=======================================
s09: release 1.1 of golay_sync
=======================================

1. What ran
===========

Release 1.1 is commit 2e0c1bd, tagged ``release-1.1`` in the local
repository. A fresh clone of it was made beside the locked limits, so
that the sign-off's ``lock`` check compares them, with its build folder
a link to an empty folder under ``/var/cache`` and an empty home folder,
on the 15-core, 47 GB build machine. In that clone
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ECO1_ARGS=--release``
rebuilt release 1.0 from synthesis to GDS, ran its whole sign-off and
the project's scripts, built and checked the 1.0 views, then made ECO 1
on the routed 1.0 database, ran the ECO configuration's whole sign-off
with the release bars (``--release``), the project's scripts on the ECO
block, and built and checked the 1.1 views. It ended with exit code 0
after 9,704 s (161.7 minutes), 26 of 26 steps passing.

The ECO's whole sign-off ran once, with the release bars, in place of a
plain run followed by a separate release run, to fit the session: the
bars of ``--release`` include those of a plain run.

The synthesized netlist and final DEF of release 1.0 have the same
checksums as those of runs r06, s04 and s05, and the 1.0 views the same
as in s05 (LEF, both timing models, netlist and SPEF). The ECO's final
DEF and netlist have the same checksums as those of the ECO builds of
runs e01 and s08.

2. Steps
========

The steps are listed below with their wall time, the peak resident
memory of the largest single process and the peak memory in use on the
machine, in MB as the step runner measured them.

===============  ======  ========  =========  ============
Step             Result  Time      Largest    Machine peak
===============  ======  ========  =========  ============
layout           PASS       311 s       2761          4154
signoff          PASS      4085 s      15215         28994
routed           PASS        16 s       1883          2387
targets          PASS        15 s       1232          1735
floorplan        PASS         1 s        189           943
reset_x          PASS         1 s        179           853
scan_shift       PASS       205 s       3715          6185
equiv_routed     PASS        70 s       3325          4934
equivalence      PASS        80 s       3439          5199
handoff_1.0      PASS        34 s       1463          2218
views_1.0        PASS        16 s       1163          1785
paths            PASS        18 s       1238          1754
units            PASS        28 s        244          1026
eco1_channels2   PASS        17 s        290          1881
eco1_layout      PASS       205 s       2660          3316
eco1_signoff     PASS      4155 s      20045         31714
eco1_routed      PASS        14 s       1895          2188
eco1_targets     PASS        16 s       1248          1732
eco1_floorplan   PASS         1 s        751           867
eco1_reset_x     PASS         1 s        186           901
eco1_scan        PASS       198 s       3742          6403
eco1_equiv       PASS        99 s       3421          5156
handoff          PASS        45 s       1479          2212
views            PASS        22 s       1176          1831
eco1_paths       PASS        22 s       1248          1900
eco1_units       PASS        29 s        246           999
===============  ======  ========  =========  ============

3. Sign-off verdicts
====================

Release 1.0, ``signoff run signoff/golay_sync.toml -j 6``::

    SIGNOFF PASS golay_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 1, ``signoff run signoff/golay_sync_eco1.toml -j 6 --release``::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 168 changes
            note: clock_tree: frozen.except allows 125 changes
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS golay_sync_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

4. Figures
==========

The main figures of both levels are listed below, from this run.

==================================  ==============  ==============
Figure                              1.0             1.1 (ECO 1)
==================================  ==============  ==============
Setup, func, SS                     +14.3 ps        +14.3 ps
Hold, both modes, FF                +7.95 ps        +5.5 ps
Setup, shift, SS                    +428.6 ps       +424.5 ps
Clock slew, TT                      33.7 ps         40.8 ps
Port-register clock skew, SS        8.7 ps          8.6 ps
Power, TT, workload window          156.8 mW        157.0 mW
IR drop, VDD / VSS                  1.75% / 1.71%   1.75% / 1.71%
Synthesized cells                   119,061         119,162
Routed logic cells                  132,899         134,210
Cells added / removed               n/a             1,479 / 168
Cells resized / moved               n/a             0 / 0
Nets routed again                   n/a             2,575
Skew, own script                    18.5 ps         18.1 ps
Utilization, final                  69.34%          69.71%
SLVT share                          8.0%            8.2%
``commit_q`` worst slack            +116.7 ps       +116.4 ps
Coverage, lines / branches          99.8% / 99.4%   99.8% / 99.5%
Mutants caught                      28/30, 20/20    28/30, 20/20
Views check, largest difference     8.6 ps          8.6 ps
==================================  ==============  ==============

Every 1.0 figure of this run equals that of run s05. Hold at FF lost 2.45 ps on a scan hop into a new flop of
bank H6, and the clock slew rose by 7.1 ps at a new flop of bank H6,
whose leaf took several of the new flops (section 5). Both are within
their limits.

5. Weaknesses found
===================

- The ECO puts each new flop on the clock leaf of the nearest 1.0 flop
  with no balance of load, so the new flops of bank H6, placed close
  together, raised the worst clock slew from 33.7 to 40.8 ps (limit
  60 ps). Choosing the least-loaded of the nearest leaves would avoid
  it in a later ECO.
- The DRC deck ran on a draw of 89 of the 442 windows, as in every
  whole run; the windows that hold the ECO's cells were not chosen for
  it.

6. Hand-off views
=================

The manifest of the release 1.1 views reads::

    golay_sync hand-off views, release 1.1
    commit 2e0c1bd28c0aecd2ae433d93d2e0fd7abe3d8532
    written 2026-12-22 05:49 UTC
    b4e033fd3cfad331dc8df53560fcf894  golay_sync.gds
    2e03d6402425519a11684e198aa8d6c4  golay_sync.lef
    ce1fbf87f4450de6cae7fa297a3b5bf3  golay_sync.v
    05f934e139713e399c41c9bb7984079f  golay_sync.spef
    e7a2385bf3f53620728e3968ef96a293  golay_sync_func.sdc
    91c6d5d0fee0ee5f6ccc484dd86a256b  golay_sync_shift.sdc
    da168001f4d8d5b12109592db8ee9603  golay_sync_ss.lib
    3ce91f4527c0746e0f6cba5da1a3dcb2  golay_sync_ff.lib

The LEF is the file of release 1.0, since the ECO kept the outline,
pins and obstructions. Both timing models passed the two-instance check
at SS and FF, every port group met, within 8.6 ps of the block.
