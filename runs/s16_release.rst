.. ====================================================================
.. s16_release.rst
.. Release run of 2.0 on a clean clone
.. ====================================================================

===============================
Run s16: release 2.0
===============================

Run s16 is ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` on a
clean clone of commit 651ed99 beside the locked limits, with an empty
build folder and an empty home folder, on the 15-core, 47 GB machine.
It rebuilt the block from ``rtl/`` to GDS, ran the whole sign-off with
the release bars and then the project's scripts and the views. It took
44.7 minutes, at most 32.4 GB in use on the machine and 17.9 GB in its
largest process (the sign-off).

1. Verdict
==========

The sign-off gave SIGNOFF PASS under the release bars, with 29 checks
passed (``record`` now judged against the figures of run s15, all
within 2%) and frozen, antenna, rebuilt, levels and faults not
applicable::

    PASS  bench        16 of 16 items passed, 205 s
    PASS  slack        36 of 36 items passed, 750 s
    PASS  gatesim      24 of 24 items passed, 1648 s
    PASS  drc          3 of 3 items passed, 2069 s
    PASS  mutants      2 of 2 items passed, 2143 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS golay_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout came out with the checksums of r07, which s15 had signed
off (final DEF ``41e83264``, final netlist ``fa59037e``, synthesized
netlist ``ac5aaa4c``), now in ``signoff/released.md5``. Every sign-off
figure equals s15's, except the mutants: the ``inversion_h1`` case of
651ed99 catches mutant 18, so 28 of 30 are caught, and 16 and 28
survive as in every release.

2. Steps
========

The steps of ``make signoff``, with their wall time, are listed below.

=================  ======  =======
Step               Result  Time
=================  ======  =======
layout             PASS    216 s
signoff            PASS    2150 s
routed             PASS    8 s
targets            PASS    8 s
floorplan          PASS    1 s
reset_x            PASS    0 s
reset_x_netlist    PASS    4 s
scan_shift         PASS    131 s
equiv_routed       PASS    51 s
equivalence        PASS    47 s
handoff            PASS    22 s
views              FAIL    9 s
paths              PASS    20 s
units              PASS    17 s
=================  ======  =======

The views check failed as in r07, and only on the demodulator
outputs::

    FAIL  rx0 dm_ outputs        setup    +97.9 ps, block   +111.5 ps, difference -13.6 ps, at rx0_dm_det[6]
    FAIL  rx0 dm_ outputs        hold    +32.9 ps, block    +47.9 ps, difference -15.0 ps, at rx0_dm_data[48]

Every port group is met at the top, and the top reads less slack than
the block, which is the safe side, but by more than the check's 10 ps.
The miss is listed in ``signoff/pending`` (``views_dm_outputs``). The
views' manifest names release 2.0 and commit 651ed99.

3. Not run
==========

The DRC deck ran on 89 of the die's 442 windows, as in every whole
run. The two-channel block was not laid out.
