.. ====================================================================
.. s15_signoff.rst
.. Whole sign-off of the release 2.0 layout
.. ====================================================================

=====================================
Run s15: whole sign-off of golay_sync
=====================================

Run s15 is ``signoff run signoff/golay_sync.toml -j 8 --record`` on the
working tree at commit 97523bb, on the r07 layout, with the bench,
model and cases of that commit. It is not a release run: the layout
was built in the working tree, not on a clean clone. It took 36 minutes
on the 15-core, 47 GB machine.

1. Verdict
==========

The run gave SIGNOFF PASS with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable::

    PASS  bench        16 of 16 items passed, 522 s
    PASS  slack        36 of 36 items passed, 759 s
    PASS  rtl          7 of 7 items passed, 1068 s
    PASS  gatesim      24 of 24 items passed, 1318 s
    PASS  drc          3 of 3 items passed, 1542 s
    PASS  constrained  19 of 19 items passed, 1577 s
    PASS  mutants      2 of 2 items passed, 1679 s
    SIGNOFF PASS golay_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``constrained`` now passes with ``scan_en`` timed in the shift mode:
the first partial run of this layout had failed it on the false paths
of the cross-clock pairs, which afc37f1 turned into bounds of one shift
period. ``exceptions`` counts 17 exceptions, each with its reason, none
blanket. The DRC deck ran on 89 of the die's 442 windows, as in every
whole run, with 0 violations and 86,838 markers in the 14 rules that
stock blocks also break.

2. Before and after
===================

The figures below are from s15 beside run s14, the release run of 1.3.

==================================  ==============  ==============
Figure                              1.3 (s14)       2.0 (s15)
==================================  ==============  ==============
Setup, func, SS                     +14.26 ps       +16.13 ps
Hold, both modes, FF                +4.36 ps        +7.25 ps
Setup, shift, SS                    +424.2 ps       +417.1 ps
Clock slew, TT                      40.8 ps         34.9 ps
Clock skew, core domain             not recorded    17.4 ps
Port-register skew, SS              8.4 ps          7.9 ps
IR drop, VDD / VSS                  1.75% / 1.71%   1.75% / 1.71%
Power, workload window, TT          157.4 mW        157.0 mW
Synthesized cells (sign-off count)  119,278         119,634
Placed logic cells                  135,500         133,941
Lines / branches covered            99.8% / 99.5%   99.8% / 99.6%
Mutants caught                      28 of 30        27 of 30
Timed endpoints                     not recorded    217,527
==================================  ==============  ==============

The worst setup path is in the derotator (``sample_q[13]`` to
``scaled_im_q[7]`` of lane 0), and the worst hold is a scan hop at FF in
the shift mode. The hold at FF of the functional mode is +8.4 ps.

3. Mutants
==========

Three of the 30 drawn mutants survived. 16 and 28 are the mutants that
survived in every earlier release, argued to make no difference at the
ports in the m02 record. Mutant 18 is new in this draw: bit 35 of
``ga_value`` in the threshold stage of bank H1 inverted, that is bit 5
of the Q value of lane 1, which the arbiter uses only in the sign
inversion test of a winning H1. No bench run makes H1 win with peaks
small enough for a change of 32 in one component to turn the sign of
that test, so the bench does not see it. It is listed under Closed and
open in the README until a run that does is in the bench.

4. Not run
==========

The views check and the project's own scripts are not part of the
sign-off command; they ran on the same database (r07 record and the
README). The rest of the die was not run through the DRC deck.
