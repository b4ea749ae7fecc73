.. ====================================================================
.. s10_eco2_signoff.rst
.. Whole sign-off of the ECO 2 configuration
.. ====================================================================

=============================================
s10: whole sign-off of the ECO 2 configuration
=============================================

1. What ran
===========

``signoff run signoff/golay_sync_eco2.toml -j 6 --record`` on the ECO 2
database of trial e02, built by ``make eco2 THREADS=8`` from commit
5dd73d7, with the sign-off command 1.6d on the 15-core, 47 GB machine.
It recorded the main figures of ``golay_sync_eco2`` in
``runs/signoff.csv`` (commit 99619eb), so its ``record`` check was not
judged. It took 22.4 minutes, with at most 21.1 GB in one process. It
is not the release run, which is ``make signoff`` of all three levels
on a clean clone and has not been made yet.

2. Verdict
==========

The run ended::

    PASS  frozen       8 of 8 items passed, 239 s
            note: clock_tree: frozen.except allows 126 changes
            note: logic: frozen.except allows 142 changes
    PASS  slack        36 of 36 items passed, 364 s
    PASS  drc          3 of 3 items passed, 1258 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS golay_sync_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3. Figures
==========

The figures below compare the run with release 1.1 (run s09).

==================================  ==============  ==============
Figure                              1.1 (s09)       1.2 (s10)
==================================  ==============  ==============
Setup, func, SS                     +14.3 ps        +13.3 ps
Hold, both modes, FF                +5.5 ps         +4.6 ps
Setup, shift, SS                    +424.5 ps       +424.4 ps
Clock slew, TT                      40.8 ps         40.8 ps
Power, TT, workload window          157.0 mW        157.4 mW
IR drop, VDD / VSS                  1.75% / 1.71%   1.75% / 1.71%
Cell area                           24,894 um2      25,034 um2
Wire length                         554,071 um      557,905 um
Timed endpoints                     174,234         174,486
Coverage, lines / branches          99.8% / 99.5%   99.8% / 99.5%
Mutants caught                      28/30, 20/20    28/30, 20/20
==================================  ==============  ==============

The worst setup path is now the derotator's, from
``u_derotator.rotate[2].u_lane.cosine_q[4]`` to ``scaled_im_q[5]``, at
+13.3 ps, 1.0 ps under the 1.1 worst. The worst hold is a scan hop from
bank H4 into bank H6's threshold stage at +4.6 ps, 0.9 ps under 1.1.
Neither path has a spare on it, but both lie on clock leaves that took
three spare flops, whose load moved their clock by a few picoseconds
(review table, G2). The worst hold at TT is a hop between the two spare flops of
cluster r4c8 (+12.1 ps). Power rose by 0.34 mW, from the spare flops'
clock pins and the added wire, since the spares do not switch.

4. Not run here
===============

The project's scripts that need the sign-off's extraction (worst
paths), the skew script, the four-state reset simulation, cells by
unit and the views of 1.2 with their check were not run on this
database. They run in ``make signoff``.
