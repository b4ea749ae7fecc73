.. ====================================================================
.. s20_release.rst
.. Release run of 2.2 on a clean clone
.. ====================================================================

====================
Run s20: release 2.2
====================

Run s20 is ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--release`` on a clean clone of commit 2f2a3a0 beside the
locked limits, with an empty build folder and an empty home folder, on
the 15-core, 47 GB machine. It rebuilt the block from ``rtl/`` to GDS,
ran the whole sign-off with the release bars and then the project's
scripts and the views. It took 43.1 minutes, at most 30.1 GB in use on
the machine and 18.2 GB in its largest process (the sign-off).

1. Verdict
==========

The sign-off gave SIGNOFF PASS under the release bars, with 29 checks
passed (``record`` judged against the figures of run s19) and frozen,
antenna, rebuilt, levels and faults not applicable::

    PASS  bench        16 of 16 items passed, 256 s
    PASS  slack        36 of 36 items passed, 675 s
    PASS  gatesim      24 of 24 items passed, 1687 s
    PASS  drc          3 of 3 items passed, 2036 s
    PASS  mutants      2 of 2 items passed, 2079 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS golay_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout came out with the checksums of r09, which s19 had signed
off (final DEF ``df3812bd``, final netlist ``d54a93e9``, synthesized
netlist ``a4f3a50a``), now in ``signoff/released.md5``. Every sign-off
figure equals s19's: setup +14.67 ps at SS, hold +5.67 ps at FF, the
shift mode +380.6 ps, core clock skew 23.9 ps, IR drop 1.76% and 1.72%,
158.7 mW, coverage 99.8% and 99.6%, mutants 28 of 30 (16 and 28
survive as in every release) and 20 of 20.

2. Steps
========

The steps of ``make signoff``, with their wall time, are listed below.

=================  ======  =======
Step               Result  Time
=================  ======  =======
layout             PASS    181 s
signoff            PASS    2099 s
routed             PASS    8 s
targets            PASS    7 s
floorplan          PASS    1 s
reset_x            PASS    0 s
reset_x_netlist    PASS    4 s
scan_shift         PASS    124 s
equiv_routed       PASS    47 s
equivalence        PASS    48 s
handoff            PASS    20 s
views              FAIL    10 s
paths              PASS    18 s
units              PASS    18 s
=================  ======  =======

The targets step reports the starting utilization of 67.03% as open,
since it is listed in ``signoff/pending``. The views check failed as in
s19, on the demodulator outputs at SS and FF::

    FAIL  rx0 dm_ outputs        setup   +113.0 ps, block   +134.2 ps, difference -21.3 ps, at rx0_dm_desc_freq[22]
    FAIL  rx0 dm_ outputs        hold    +21.8 ps, block    +36.3 ps, difference -14.5 ps, at rx0_dm_det[2]

Every port group is met at the top, and the top reads less slack than
the block, which is the safe side, but by more than the check's 10 ps.
The miss is listed in ``signoff/pending`` (``views_dm_outputs``).

3. Not run
==========

The DRC deck ran on 89 of the die's 442 windows, as in every whole
run. The two-channel block was not laid out.
