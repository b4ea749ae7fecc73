.. ====================================================================
.. s14_release.rst
.. Release 1.3 run on a clean clone
.. ====================================================================

=======================================
s14: release 1.3 of golay_sync
=======================================

1. What ran
===========

A fresh clone of commit 40ef8df was made beside the locked limits, with
its build folder a link to an empty folder under ``/var/cache`` and an
empty home folder, on the 15-core, 47 GB build machine, with nothing
else running beside it. In that clone::

    make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ECO1_ARGS=--release \
        SIGNOFF_ECO2_ARGS=--release SIGNOFF_ECO3_ARGS=--release

rebuilt release 1.0 from synthesis to GDS, ran its whole sign-off and
the project's scripts, built and checked the 1.0 views, then made ECO 1
on the routed 1.0 database, ECO 2 on the routed 1.1 database and ECO 3
on the routed 1.2 database. Each ECO level had its whole sign-off with
the release bars (``--release``), the project's scripts and its views
check. Six jobs were used in the 1.2 release run; eight were used here,
and the machine's peak stayed under 34 GB.

The run did not finish in one piece. It passed its first 43 steps, all
of releases 1.0 to 1.2 and the ECO 3 layout. At the ECO 3 sign-off,
``size`` and ``equiv`` could not run, because ``build/eco3/synth/golay_sync.v``
(the configuration's ``files.synth``, the patched RTL resynthesized)
did not exist. The ECO 3 stage does not read that netlist, and in that
commit's ``make signoff`` the only step that built it was the
equivalence script, which came after the sign-off. In run s13 and in
the CI runs it had been built before the sign-off. Both errors were
already printed, so the sign-off was stopped after 10 minutes, with
SIGNOFF FAIL as its certain result.

Commit 098d278 changes only the Makefile: ``make eco3`` now also builds
that netlist. The clone was moved to 098d278. In it, ``make eco3``
synthesized only the patched RTL (78 s; checksum ``01a10c80...``, the
same as run s13's netlist) and rebuilt nothing else. The steps of
098d278's ``make signoff`` list from the ECO 3 sign-off on were then
run by the same step runner (``scripts/run_checks.sh``) with the same
settings. All 16 passed. Commit 098d278 is release 1.3, tagged
``release-1.3``. Its ``make signoff`` has not yet run in one piece: the
first 43 steps ran under 40ef8df, whose rules for them are the same.

2. Checksums
============

``md5sum -c signoff/released.md5`` passed in the run: the 1.0 final DEF
(``ab5d06fd...``) and synthesized netlist (``db2de602...``), the 1.1
final DEF (``9b1f67ee...``) and netlist (``ce1fbf87...``), and the 1.2
final DEF (``180ef619...``) and netlist (``e9b729fb...``) equal those
of runs s09 and s12. The 1.3 final DEF (``70b2f2fd...``) and netlist
(``ee6a5a38...``) equal those of trial e05, which run s13 signed off.
They are now in ``signoff/released.md5``, and the check runs after the
ECO 3 layout. The merged GDS files differ from build to build in their
bytes (1.3: ``e5445a61...`` here), so they are not in that list. The
1.3 views' manifest names commit 098d278.

3. Steps
========

Wall time, the peak resident memory of the largest single process and
the peak memory in use on the machine, in MB, as the step runner
measured them; ``stop`` is the ECO 3 sign-off stopped after its
errors, and ``done`` the netlist build, which the runner did not time.
Part 1 is 40ef8df's ``make signoff`` (09:08 to 12:26
UTC), and part 2 is 098d278's list from the ECO 3 sign-off on (12:28
to 13:34 UTC).

=====================  ======  ========  =========  ============
Step                   Result  Time      Largest    Machine peak
=====================  ======  ========  =========  ============
layout                 PASS       318 s      2761          3429
signoff                PASS      3245 s     17579         32108
routed                 PASS        12 s      1883          2336
targets                PASS        12 s      1232          2010
floorplan              PASS         0 s       189           926
reset_x                PASS         1 s       181           917
scan_shift             PASS       226 s      3715          6122
equiv_routed           PASS        76 s      3129          5112
equivalence            PASS        81 s      3359          5107
handoff_1.0            PASS        35 s      1471          2238
views_1.0              PASS        16 s      1161          1909
paths                  PASS        16 s      1239          1839
units                  PASS        29 s       262          1037
eco1_channels2         PASS        15 s       290          1914
eco1_layout            PASS       220 s      2661          3325
eco1_signoff           PASS      2980 s     18462         33566
eco1_routed            PASS        12 s      1895          2422
eco1_targets           PASS        10 s      1248          1950
eco1_floorplan         PASS         1 s       753           928
eco1_reset_x           PASS         1 s       204           922
eco1_scan              PASS       203 s      3742          6694
eco1_equiv             PASS        61 s      3442          5203
handoff_1.1            PASS        27 s      1468          2270
views_1.1              PASS        12 s      1175          1800
eco1_paths             PASS        11 s      1246          1860
eco1_units             PASS        28 s       265          1062
eco2_layout            PASS       110 s      2705          3345
eco2_signoff           PASS      2919 s     18544         33093
eco2_routed            PASS        12 s      1909          2201
eco2_targets           PASS        14 s      1240          1823
eco2_floorplan         PASS         2 s       753           856
eco2_endpoints         PASS        34 s      1181          1962
eco2_reach             PASS         7 s       138          1028
eco2_reset_x           PASS         1 s       179           983
eco2_scan              PASS       228 s      3759          6367
eco2_equiv             PASS        67 s      3339          5193
handoff_1.2            PASS        29 s      1473          2265
views_1.2              PASS        15 s      1174          1945
eco2_paths             PASS        14 s      1256          1772
eco2_units             PASS        30 s       265          1076
released               PASS         1 s         3           906
eco3_channels2         PASS        18 s       290          1724
eco3_layout            PASS        97 s      1972          2569
eco3_signoff, 40ef8df  stop       624 s  n/a        n/a
make eco3, 098d278     done        78 s  n/a        n/a
eco3_signoff           PASS      3509 s     18263         32178
eco3_fix               PASS        14 s      1166          1717
eco3_routed            PASS        11 s      1825          2416
eco3_targets           PASS        11 s      1162          1801
eco3_floorplan         PASS         1 s       555           861
eco3_endpoints         PASS        30 s      1181          1957
eco3_reach             PASS         7 s       138          1080
eco3_masks             PASS        30 s       922          1730
eco3_reset_x           PASS         1 s       175           881
eco3_reset_x_netlist   PASS         7 s       657          1277
eco3_scan              PASS       204 s      3759          6264
eco3_equiv             PASS        55 s      3334          5597
handoff                PASS        28 s      1391          2193
views                  PASS        14 s      1099          1679
eco3_paths             PASS        13 s      1168          1662
eco3_units             PASS        26 s       265          1087
=====================  ======  ========  =========  ============

Wall time by level, each with its layout, sign-off, scripts and views:
1.0 68 min, 1.1 60 min, 1.2 58 min, 1.3 68 min (the checksum check,
the 1.3 layout and the part-2 steps). The passed steps took 15,207 s (4
hours 13 minutes); the stopped sign-off and the netlist build added 12
minutes, and the whole took 4 hours 26 minutes from start to end. The
largest single process was 18.5 GB (the ECO 2 sign-off) and the
machine's peak 33.6 GB (the ECO 1 sign-off).

4. Sign-off verdicts
====================

Release 1.0, ``signoff run signoff/golay_sync.toml -j 8``::

    PASS  drc          3 of 3 items passed, 3207 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS golay_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 1, ``signoff run signoff/golay_sync_eco1.toml -j 8 --release``::

    PASS  frozen       7 of 7 items passed, 910 s
            note: placement: frozen.except allows 168 changes
            note: clock_tree: frozen.except allows 125 changes
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS golay_sync_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO 2, ``signoff run signoff/golay_sync_eco2.toml -j 8 --release``::

    PASS  frozen       8 of 8 items passed, 825 s
            note: clock_tree: frozen.except allows 126 changes
            note: logic: frozen.except allows 142 changes
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS golay_sync_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO 3, ``signoff run signoff/golay_sync_eco3.toml -j 8 --release``,
stopped under 40ef8df::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/eco3/synth/golay_sync.v
    ERROR equiv        0 of 1 items passed, 114 s
            error run: files.synth: there is no file build/eco3/synth/golay_sync.v

ECO 3, the same command under 098d278::

    PASS  equiv        6 of 6 items passed, 828 s
    PASS  frozen       17 of 17 items passed, 916 s
    PASS  drc          3 of 3 items passed, 3294 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 3355 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS golay_sync_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars, ECO 3's ``record`` check compared its figures
with the rows that run s13 recorded, and passed. ``frozen`` found no
change in the base layers, placement, ports, pins, pin order, outline,
clock tree or the held layers V4 to M9. The goals held: 0 cells added,
removed, resized and moved, and 34 nets routed again (bound 34).

5. Figures
==========

From this run's sign-off reports and scripts. The setup, hold, power,
cell and views figures of 1.0 to 1.2 equal those of run s12.

==================================  ========  ========  ========  ========
Figure                              1.0       1.1       1.2       1.3
==================================  ========  ========  ========  ========
Setup, func, SS                     +14.28    +14.28    +14.26    +14.26
Hold, both modes, FF                +7.95     +5.51     +4.36     +4.36
Setup, shift, SS                    +428.6    +424.5    +424.2    +424.2
Power, TT, workload window (mW)     156.76    157.04    157.42    157.42
Clock slew, TT                      33.7      40.8      40.8      40.8
Port skew, SS                       8.7       8.6       8.4       8.4
IR drop, VDD                        1.75%     1.75%     1.75%     1.75%
Placed cells                        132,899   134,210   135,500   135,500
Cells added / removed               n/a       1,479     1,290     0 / 0
                                              / 168     / 0
Nets routed again                   n/a       2,575     648       34
Views check, largest difference     8.6       8.6       9.1       9.1
==================================  ========  ========  ========  ========

Slacks, skews and differences are in ps. The 1.3 mask list (``make eco3-masks``) is M1, V1, M2, V2, M3,
V3 and M4, with 9.604 um2 of XOR area in all, as in trial e05. The fix's
own paths (``make eco3-fix-signoff``, on the sign-off's extraction) keep
at least +101.3 ps of setup and +26.7 ps of hold on the core clock, as
in s13. The register timing check of 1.3 against 1.2 (``make
eco3-endpoints``) passed at both corners.

6. Not run
==========

``make signoff`` of 098d278 has not run in one piece from a clean
clone; this run is its steps in two parts, as above. ``make eco3-wrong``
(the wrong RTL copies, about an hour) is not part of ``make signoff``
and was not run here; its last full pass is in record e04. DRC ran on
the draw of 89 of 442 windows at every level, as in every whole run.

7. After the run
================

A second draw of DRC windows on the same 1.3 layout, ``signoff run
signoff/golay_sync_eco3.toml --only drc --seed 2 -j 5`` in its own
output folder, passed 3 of 3 items with 0 violations on another 89 of
the 442 windows (21 minutes; 85,400 markers in the 13 rules that stock
blocks break too, against 87,697 in the release draw, so the draws
differ). How many windows the two draws share was not worked out, and
the rest of the die is still not run through the deck.

``.ci/run`` on a clean clone of 172e732 (this record's commit, with the
release checksums of 1.3) with an empty build folder and home passed 44
of 44 steps in 41.0 minutes, beside that DRC draw.
