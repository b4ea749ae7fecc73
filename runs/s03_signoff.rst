.. ====================================================================
.. s03_signoff.rst
.. Plain whole sign-off run against the recorded figures
.. ====================================================================

================================
s03: whole sign-off, plain
================================

1. What ran
===========

``signoff run signoff/golay_sync.toml -j 6`` (sign-off 1.6d), as
``make signoff`` runs it, at commit e001a94, with the figures of s02
committed in ``runs/signoff.csv``. Its 38 input files have the same
SHA-256 sums as in s01 and s02. It took 69 minutes at six cores.

2. Verdict
==========

::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS golay_sync: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

Every check of s02 passed again with the same items and figures, and
the ``record`` check found each of the 17 main figures equal to its
recorded value, for example::

    setup_slack_ns 0.014278, recorded as 0.014278 (within 0.0142)
    hold_slack_ns  0.00795,  recorded as 0.00795  (within 0.0142)
    power_mw       156.76,   recorded as 156.76   (within 3.14)
    wire_length_um 5.4075e+05, recorded as 5.4075e+05 (within 1.08e+04)

The notes are those of s01 (``s01_signoff.rst``, section 4), and the
items left open there stay open.

3. Second DRC draw
==================

``signoff run signoff/golay_sync.toml --only drc --seed 2`` ran the
deck on another draw of 89 of the 442 windows of the same GDS, which
the sign-off command offers for a review. It passed (3 of 3 items):
0 judged violations, with 85,108 markers in the 13 rules that stock
blocks break too. The record does not show which windows the two draws
share, so together they cover between 89 and 178 of the 442 windows;
the rest of the die has not been run through the deck.
