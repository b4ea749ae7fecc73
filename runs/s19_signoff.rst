.. ====================================================================
.. s19_signoff.rst
.. Whole sign-off of the release 2.2 layout
.. ====================================================================

=====================================
Run s19: whole sign-off of golay_sync
=====================================

Run s19 is ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` on the working tree at commit fd4616c, on the
r09 layout, with the bench, model and cases of that commit. It is not a
release run: the layout was built in the working tree, not on a clean
clone. It took 37 minutes on the 15-core, 47 GB machine, with the
sign-off command at 32 minutes, its largest process at 16.8 GB and the
machine at 31.6 GB.

1. Verdict
==========

The sign-off command gave SIGNOFF PASS with 28 checks passed and frozen,
antenna, rebuilt, levels, faults and record not applicable::

    PASS  bench        16 of 16 items passed, 337 s
    PASS  slack        36 of 36 items passed, 834 s
    PASS  rtl          7 of 7 items passed, 1471 s
    PASS  gatesim      24 of 24 items passed, 1475 s
    PASS  drc          3 of 3 items passed, 1876 s
    PASS  mutants      2 of 2 items passed, 1934 s
    SIGNOFF PASS golay_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC deck ran on 89 of the die's 442 windows, as in every whole run,
with 0 violations and 86,067 markers in the 14 rules that stock blocks
also break. The run wrote its figures to ``runs/signoff.csv``.

2. Before and after
===================

The figures below are from s19 beside run s17, the whole sign-off of
release 2.1.

==================================  ==============  ==============
Figure                              2.1 (s17)       2.2 (s19)
==================================  ==============  ==============
Setup, func, SS                     +13.80 ps       +14.67 ps
Hold, both modes, FF                +9.02 ps        +5.67 ps
Setup, shift, SS                    +420.7 ps       +380.6 ps
Clock slew, TT                      33.9 ps         29.4 ps
Clock skew, core domain             16.1 ps         23.9 ps
Port-register skew, func, SS        6.3 ps          7.3 ps
IR drop, VDD / VSS                  1.75% / 1.71%   1.76% / 1.72%
Power, workload window, TT          157.5 mW        158.7 mW
Synthesized cells (sign-off count)  120,163         121,069
Lines / branches covered            99.8% / 99.6%   99.8% / 99.6%
Mutants caught                      27 of 30        28 of 30
Timed endpoints                     217,597         218,127
==================================  ==============  ==============

The worst setup path at SS is in the derotator (``sample_q[11]`` to
``scaled_re_q[8]`` of lane 0). The worst hold at FF, in both modes, is
the AFE input ``afe_data[24]`` into ``u_sample_in.afe_q[24]``, +5.7 ps.
``scan_en`` in the shift mode has +646.1 ps of setup at SS and +4.9 ps
of hold at FF (``make paths``, into a scan enable of the H4 lag memory
logic).

3. Mutants
==========

Two of the 30 drawn mutants survived, 16 and 28, which survived in
every earlier release (m02 record). Mutant 99, the early flag of H0's
tracker held at 1, survived a run of the bench, coverage and mutants in
the working tree before the test of the chips between the samples had
its H0 phase with a late peak. It is caught here. Mutant 6 of s17 is
caught by the ``inversion_h4`` case, as in s18.

4. Own scripts
==============

13 of the 14 passed: routed slack, targets (the starting utilization
reported open and listed), floorplan rules, four-state reset on RTL and
on the routed netlist, shift through 33 chains, equivalence of the
routed and of the placed netlist, hand-off views, worst paths, cells by
unit. The views check failed on the demodulator outputs at SS and FF::

    FAIL  rx0 dm_ outputs        setup   +113.0 ps, block   +134.2 ps, difference -21.3 ps, at rx0_dm_desc_freq[22]
    FAIL  rx0 dm_ outputs        hold    +21.8 ps, block    +36.3 ps, difference -14.5 ps, at rx0_dm_det[2]

The top reads less slack than the block, as with r08 (16.2 ps of setup
and 7.9 ps of hold), and the hold difference is now beyond the
tolerance too. Both are on the safe side. The row ``views_dm_outputs``
in ``signoff/pending`` gives the new figures.

5. Not checked
==============

The rest of the die outside the 89 DRC windows was not run through the
deck. The ``rtl`` check rests 1,853 of its 131,396 compare points on
random simulation, as in every release, and the ``equiv`` check proves
the routed netlist against the synthesized one in full.
