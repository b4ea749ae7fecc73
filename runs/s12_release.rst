.. ====================================================================
.. s12_release.rst
.. Release 1.2 run on a clean clone
.. ====================================================================

=======================================
s12: release 1.2 of golay_sync
=======================================

1. What ran
===========

Release 1.2 is commit 6eeb0b0, tagged ``release-1.2`` in the local
repository. A fresh clone of it was made beside the locked limits, with
its build folder a link to an empty folder under ``/var/cache`` and an
empty home folder, on the 15-core, 47 GB build machine. In that clone
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ECO2_ARGS=--release``
rebuilt release 1.0 from synthesis to GDS, ran its whole sign-off and
the project's scripts, built and checked the 1.0 views, made ECO 1 on
the routed 1.0 database with its sign-off, scripts and views, then made
ECO 2 on the routed 1.1 database, ran the ECO 2 configuration's whole
sign-off with the release bars (``--release``), the project's scripts
on the 1.2 block, and built and checked the 1.2 views. It ended with
exit code 0 after 15,399 s (4 hours 17 minutes), 40 of 40 steps
passing, with at most 20.6 GB in one process. For its first 38 minutes
a CI run of commit 98affdc shared the machine.

The 1.0 final DEF (md5 ``ab5d06fd...``) and the 1.1 final DEF
(``9b1f67ee...``) and netlist (``ce1fbf87...``) have the checksums of
run s09. The 1.2 final DEF (``180ef619...``) and netlist
(``e9b729fb...``) are those of trial e03 and of the CI run's ECO 2
build.

The ECO 2 level ran the register timing check of commit 6eeb0b0, which
judges data pins and outputs of 1.1 registers. The later version, which
also judges scan inputs, ports and the spares' own hops (commit
82428b9), passes on the same database (record e03).

2. Steps
========

The steps are listed below with their wall time, the peak resident
memory of the largest single process and the peak memory in use on the
machine, in MB as the step runner measured them.

===============  ======  ========  =========  ============
Step             Result  Time      Largest    Machine peak
===============  ======  ========  =========  ============
layout           PASS       311 s      2757          9084
signoff          PASS      4726 s     17315         32400
routed           PASS        15 s      1881          2638
targets          PASS        13 s      1232          1754
floorplan        PASS         1 s       190           907
reset_x          PASS         1 s       181           914
scan_shift       PASS       258 s      3715          5969
equiv_routed     PASS        93 s      3429          5400
equivalence      PASS        87 s      3198          4972
handoff_1.0      PASS        44 s      1464          2193
views_1.0        PASS        22 s      1162          1749
paths            PASS        28 s      1236          1853
units            PASS        36 s       262          1041
eco1_channels2   PASS        21 s       290          1666
eco1_layout      PASS       250 s      2677          3344
eco1_signoff     PASS      4207 s     20087         31089
eco1_routed      PASS        14 s      1895          2311
eco1_targets     PASS        13 s      1240          1758
eco1_floorplan   PASS         2 s       753           876
eco1_reset_x     PASS         1 s       179           922
eco1_scan        PASS       196 s      3742          6539
eco1_equiv       PASS        57 s      3412          5155
handoff_1.1      PASS        29 s      1461          2236
views_1.1        PASS        13 s      1176          1722
eco1_paths       PASS        13 s      1245          1778
eco1_units       PASS        26 s       265          1084
eco2_layout      PASS       106 s      2708          3307
eco2_signoff     PASS      4366 s     18253         31907
eco2_routed      PASS        14 s      1909          2075
eco2_targets     PASS        14 s      1240          1772
eco2_floorplan   PASS         1 s       753           871
eco2_endpoints   PASS        40 s      1177          1946
eco2_reach       PASS         3 s        28           882
eco2_reset_x     PASS         1 s       174           882
eco2_scan        PASS       226 s      3759          6315
eco2_equiv       PASS        68 s      3080          4962
handoff          PASS        30 s      1484          2232
views            PASS        13 s      1175          1752
eco2_paths       PASS        13 s      1254          1786
eco2_units       PASS        27 s       265          1028
===============  ======  ========  =========  ============

3. Sign-off verdicts
====================

Release 1.0, ``signoff run signoff/golay_sync.toml -j 6``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS golay_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 1, ``signoff run signoff/golay_sync_eco1.toml -j 6``::

    PASS  frozen       7 of 7 items passed, 907 s
            note: placement: frozen.except allows 168 changes
            note: clock_tree: frozen.except allows 125 changes
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS golay_sync_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO 2, ``signoff run signoff/golay_sync_eco2.toml -j 6 --release``::

    PASS  frozen       8 of 8 items passed, 805 s
            note: clock_tree: frozen.except allows 126 changes
            note: logic: frozen.except allows 142 changes
    PASS  slack        36 of 36 items passed, 1361 s
    PASS  drc          3 of 3 items passed, 4221 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS golay_sync_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

4. Figures
==========

The main figures of the three levels are listed below, from this run.

==================================  ==============  ==============  ==============
Figure                              1.0             1.1 (ECO 1)     1.2 (ECO 2)
==================================  ==============  ==============  ==============
Setup, func, SS                     +14.3 ps        +14.3 ps        +14.3 ps
Hold, both modes, FF                +7.95 ps        +5.5 ps         +4.4 ps
Power, TT, workload window          156.8 mW        157.0 mW        157.4 mW
Cell area                           24,750 um2      24,894 um2      25,035 um2
Routed logic cells                  132,899         134,210         135,500
Cells added / removed               n/a             1,479 / 168     1,290 / 0
Nets routed again                   n/a             2,575           648
Skew, own script                    18.5 ps         18.1 ps         18.5 ps
Utilization, final                  69.34%          69.71%          70.07%
SLVT share                          8.0%            8.2%            8.1%
``afe_q`` / ``commit_q`` worst      +54.6 /         +54.6 /         +54.6 /
slack                               +116.7 ps       +116.4 ps       +117.1 ps
Views check, largest difference     8.6 ps          8.6 ps          9.1 ps
==================================  ==============  ==============  ==============

The 1.2 sign-off figures equal those of run s11. The worst setup path of
1.2 is that of 1.0 and 1.1, in the splitter's half-band stage. Its
worst hold is a new scan hop between the spare flops of clusters r0c5
and r1c5, which the ECO's hold repair took to 5 ps on the flow's
extraction (review table, J2). Spare reach: 43,234 registers within
25.4 um of a complete cluster, against 30 um.

5. Hand-off views
=================

The manifest of the release 1.2 views reads::

    golay_sync hand-off views, release 1.2
    commit 6eeb0b04b3476855dbf52c984c347a78d81bd2f3
    written 2026-12-23 01:48 UTC
    052f964a4d9286a82190941ed3355924  golay_sync.gds
    2e03d6402425519a11684e198aa8d6c4  golay_sync.lef
    e9b729fb2014619194ca5adb1c73b35b  golay_sync.v
    8445f4a95850cff1c7d489c9c0764391  golay_sync.spef
    e7a2385bf3f53620728e3968ef96a293  golay_sync_func.sdc
    91c6d5d0fee0ee5f6ccc484dd86a256b  golay_sync_shift.sdc
    aaccdacf0b3d24d925ba85aa5ebe13e7  golay_sync_ss.lib
    3400bcc57c3c940298e3debb1dc1eabb  golay_sync_ff.lib

The LEF is that of releases 1.0 and 1.1, since the spares kept the
outline, pins and obstructions. Both timing models passed the
two-instance check at SS and FF, every port group met, within 9.1 ps of
the block (the ring output's setup, at 5.7 ns of slack), against the
10 ps of the check. The views were written one corner a session, from
constraints without the port's driving cell.

6. Not checked here
===================

The DRC deck ran on a draw of 89 of the 442 windows in each level, as
in every whole run. The lag memories have typical-only black-box views,
so their timing, power and IR drop are estimates.
