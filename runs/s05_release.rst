.. ====================================================================
.. s05_release.rst
.. Release 1.0 runs on a clean clone
.. ====================================================================

======================================
s05 and s06: release 1.0 of golay_sync
======================================

1. What ran
===========

Release 1.0 is commit 04bd491. A fresh clone of it was made beside the
locked limits, so that the sign-off's ``lock`` check compares them,
with its build folder a link to an empty folder under ``/var/cache``
and an empty home folder, on the 15-core, 47 GB build machine. In that
clone the following ran in turn:

1. ``make signoff THREADS=8 SIGNOFF_JOBS=6`` (run s05), which rebuilt
   the block from synthesis to the merged GDS, ran the whole sign-off
   (sign-off 1.6d), the project's own scripts, ``make handoff`` and
   ``make views-check``. It ended with exit code 0 after 78.2 minutes.
2. ``signoff run signoff/golay_sync.toml --release -j 6 --out
   build/signoff/release`` (run s06), with the release bars.

The synthesized netlist, final netlist, final DEF, SPEF, abstract and
both timing models have the same checksums as those of runs r06 and
s04. The GDS differs only in its checksum, because the stream carries
the time at which it was written.

2. make signoff (s05)
=====================

The steps of the target are listed below with their wall time, the
peak resident memory of the largest single process, and the peak
memory in use on the machine.

==============  ======  ========  ===========  =============
Step            Result  Time      Largest      Machine peak
==============  ======  ========  ===========  =============
layout          PASS    291 s     2.8 GB       3.3 GB
signoff         PASS    4,022 s   17.4 GB      29.4 GB
routed          PASS    14 s      1.9 GB       2.1 GB
targets         PASS    18 s      1.5 GB       2.1 GB
floorplan       PASS    1 s       0.2 GB       0.9 GB
reset_x         PASS    1 s       0.2 GB       0.8 GB
scan_shift      PASS    186 s     3.7 GB       5.9 GB
equiv_routed    PASS    70 s      3.4 GB       5.1 GB
handoff         PASS    30 s      1.5 GB       2.2 GB
views           PASS    15 s      1.2 GB       1.7 GB
paths           PASS    15 s      1.2 GB       1.6 GB
units           PASS    31 s      0.3 GB       0.9 GB
==============  ======  ========  ===========  =============

The sign-off gave the verdict below, with ``lock`` compared this time.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS golay_sync: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

Every figure equals that of s04, including setup +14.3 ps at SS, hold
+7.95 ps at FF, 156.8 mW, IR drop 1.75% (VDD) and 1.71% (VSS), 28 of 30
and 20 of 20 mutants and 40,911.8 um2 of die. The own scripts gave the
results of s04, section 4, line for line, and the views check the
figures of run v01. The sign-off took 67 minutes here against 59 in
s04, with the same checks and figures.

The hand-off views of the release were written by this run. Their
manifest reads::

    golay_sync hand-off views
    commit 04bd491729948b10b4b2298d5a06e458162c1a41
    written 2026-12-21 21:25 UTC
    2e03d6402425519a11684e198aa8d6c4  golay_sync.lef
    a51e39202f5437aaa1473872ffc7ab48  golay_sync_ss.lib
    38412be568546b1c226187573ee47c98  golay_sync_ff.lib

3. Release bars (s06)
=====================

``--release`` runs every check with the release bars and allows
nothing open. It passed in 71.3 minutes with exit code 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS golay_sync: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

Its report marks the run as a release, and no check was left out. The
figures are those of s05, among them::

    setup/func/SS   0.014278 ns, u_splitter.g_quad.u_stage_1.u_unit_0.i_d2_q[0] to .i_high_q[7]
    goals           die_area_um2 40912 (at most 40912)
    mutants         28 of 30 caught, 20 of 20 in control logic

``signoff/pending`` holds no row of the sign-off's own checks. Its one
row (``placed_hold_fast``) is the project's own, read by the placement
slack check of CI. Nothing is open at this release.

4. Not checked
==============

The DRC deck ran on a draw of 89 of the die's 442 windows in each run.
The lag memories are typical-only black boxes, so every figure that
rests on them is an estimate. ``rtl`` leaves 1,813 of 130,648 compare
points to 20,000 random cycles, while ``equiv`` proves the final
netlist against the synthesized one in full.
