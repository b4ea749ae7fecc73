.. ====================================================================
.. s08_eco1_checks.rst
.. Partial sign-off runs of ECO 1 after the fixes of s07
.. ====================================================================

==========================================
s08: ECO 1 checks after the fixes of s07
==========================================

1. What ran
===========

Three runs of the ECO configuration with ``--only``, each with its own
output folder, on the ECO layout rebuilt with escaped names (same
checksums in two separate builds) and with the bench and model patches
of ``eco/`` in place:

1. ``--only frozen`` (and the start of ``parasitics``, ``slack``,
   ``power``, ``ir`` and ``goals``, stopped to make room for the third run).
2. ``--only lock,design,bench,coverage,mutants``, 10.3 minutes.
3. ``--only bench,parasitics,slack,power,ir --record``, 32.0 minutes,
   which renewed the ECO's rows in ``runs/signoff.csv`` that run s07 had
   written from its broken extraction.

2. Results
==========

::

    PASS  frozen       7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 16 (all): derotator_lane.v:61: ... rst stuck at 0
            note: survivor 28 (all): golay_sync.v:137: u_arbiter.commit_q stuck at 0
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=157.04 setup_slack_ns=0.014278 hold_slack_ns=0.00551

Coverage is 99.8% of lines and 99.5% of branches, and 28 of 30 and 20
of 20 mutants were caught. The two survivors are those of release 1.0
(run m02), and no mutant of the draw lies in the logic that the ECO
added. The bench's new checks were seen to fail on seven wrong copies
of the patched RTL (a metric one transfer late, the metric of the wrong
hypothesis, no ring-side reset, no core-side clear, a write taken at
0x04, a metric that follows the tracker after the selection, and an arm
that clears it).

3. Slack against release 1.0
============================

The worst slacks are listed below from the sign-off's own reports,
beside release 1.0 (run s05).

==========================  ==========  ==========
Figure                      1.0 (s05)   1.1 (s08)
==========================  ==========  ==========
Setup, func, SS             +14.3 ps    +14.3 ps
Hold, both modes, FF        +7.95 ps    +5.5 ps
Setup, shift, SS            +428.6 ps   +424.5 ps
Power, TT, workload window  156.8 mW    157.0 mW
==========================  ==========  ==========

Setup is unchanged: the worst path is still the 1.0 path of the
splitter's half-band stage of run s04, and no path into
``u_arbiter.peak`` is among the worst at SS. Hold at FF lost 2.45 ps,
on a scan hop from bank H4 into the new flop
``g_hyp[6]...u_threshold.ga_metric[23]``, which hold repair brought to
its 5 ps margin on the flow's extraction.
