.. ====================================================================
.. s18_release.rst
.. Release run of 2.1 on a clean clone
.. ====================================================================

====================
Run s18: release 2.1
====================

Run s18 is ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--release`` on a clean clone of commit db4ce9c beside the
locked limits, with an empty build folder and an empty home folder, on
the 15-core, 47 GB machine. It rebuilt the block from ``rtl/`` to GDS,
ran the whole sign-off with the release bars and then the project's
scripts and the views. It took 42.4 minutes, at most 32.2 GB in use on
the machine and 15.3 GB in its largest process (the sign-off).

1. Verdict
==========

The sign-off gave SIGNOFF PASS under the release bars, with 29 checks
passed (``record`` judged against the figures of run s17, all within
2%) and frozen, antenna, rebuilt, levels and faults not applicable::

    PASS  bench        16 of 16 items passed, 506 s
    PASS  slack        36 of 36 items passed, 718 s
    PASS  gatesim      24 of 24 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 1946 s
    PASS  mutants      2 of 2 items passed, 2055 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS golay_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout came out with the checksums of r08, which s17 had signed
off (final DEF ``a623ec51``, final netlist ``77fc527b``, synthesized
netlist ``c84c6caa``), now in ``signoff/released.md5``. Every sign-off
figure equals s17's (setup +13.8 ps at SS, hold +9.0 ps at FF, IR
1.75% and 1.71%, 157.5 mW, coverage 99.8% and 99.6%), except the
mutants: the ``inversion_h4`` case of 685d13e catches mutant 6, so 28
of 30 are caught, and 16 and 28 survive as in every release.

2. Steps
========

The steps of ``make signoff``, with their wall time, are listed below.

=================  ======  =======
Step               Result  Time
=================  ======  =======
layout             PASS    194 s
signoff            PASS    2061 s
routed             PASS    9 s
targets            PASS    8 s
floorplan          PASS    1 s
reset_x            PASS    0 s
reset_x_netlist    PASS    3 s
scan_shift         PASS    128 s
equiv_routed       PASS    38 s
equivalence        PASS    41 s
handoff            PASS    19 s
views              FAIL    9 s
paths              PASS    19 s
units              PASS    16 s
=================  ======  =======

The targets step reports the starting utilization of 66.57% as open,
since it is listed in ``signoff/pending``. The views check failed as in
s17, only on the demodulator outputs at SS::

    FAIL  rx0 dm_ outputs        setup    +77.2 ps, block    +93.4 ps, difference -16.2 ps, at rx0_dm_det[6]
    PASS  rx0 dm_ outputs        hold    +36.3 ps, block    +44.2 ps, difference  -7.9 ps, at rx0_dm_desc_valid

Every port group is met at the top, and the top reads less slack than
the block, which is the safe side, but by more than the check's 10 ps.
The miss is listed in ``signoff/pending`` (``views_dm_outputs``).

3. Not run
==========

The DRC deck ran on 89 of the die's 442 windows, as in every whole
run. The two-channel block was not laid out.
