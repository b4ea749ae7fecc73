.. ====================================================================
.. s11_eco2_signoff.rst
.. Whole sign-off of the revised ECO 2 configuration
.. ====================================================================

======================================================
s11: whole sign-off of the revised ECO 2 configuration
======================================================

1. What ran
===========

``signoff run signoff/golay_sync_eco2.toml -j 6 --record`` on the ECO 2
database of trial e03 (stage of commit bc54cd8, final DEF md5
``180ef619...``), with the sign-off command 1.6d on the 15-core, 47 GB
machine. It recorded the main figures of ``golay_sync_eco2`` in
``runs/signoff.csv`` (commit 6eeb0b0), so its ``record`` check was not
judged. It took 72.6 minutes, with at most 19.6 GB in one process; for
its first 20 minutes the trial's own checks and spare cases ran beside
it, and its ``rtl`` check alone ran until minute 50. Run s10 took 22.4
minutes on the same machine for the e02 database.

2. Verdict
==========

The run ended::

    PASS  frozen       8 of 8 items passed, 1065 s
            note: clock_tree: frozen.except allows 126 changes
            note: logic: frozen.except allows 142 changes
    PASS  slack        36 of 36 items passed, 1617 s
    PASS  drc          3 of 3 items passed, 4298 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS golay_sync_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read 1,290 cells added (at most 1,402), none removed, resized
or moved, and 648 nets routed again (at most 780).

3. Figures
==========

==================================  ==============  ==============  ==============
Figure                              1.1 (s09)       e02 (s10)       e03 (s11)
==================================  ==============  ==============  ==============
Setup, func, SS                     +14.3 ps        +13.3 ps        +14.3 ps
Hold, both modes, FF                +5.5 ps         +4.6 ps         +4.4 ps
Hold, func, TT                      n/a             +12.1 ps        +10.0 ps
Setup, shift, SS                    +424.5 ps       +424.4 ps       +424.2 ps
Clock slew, TT                      40.8 ps         40.8 ps         40.8 ps
Port-register skew, core_clk, SS    8.6 ps          10.0 ps         8.4 ps
Power, TT, workload window          157.0 mW        157.4 mW        157.4 mW
IR drop, VDD / VSS                  1.75% / 1.71%   1.75% / 1.71%   1.75% / 1.71%
Cell area                           24,894 um2      25,034 um2      25,035 um2
Wire length                         554,071 um      557,905 um      558,328 um
Coverage, lines / branches          99.8% / 99.5%   99.8% / 99.5%   99.8% / 99.5%
Mutants caught                      28/30, 20/20    28/30, 20/20    28/30, 20/20
==================================  ==============  ==============  ==============

The worst setup path is that of 1.1 again, in the splitter's
half-band stage (``i_d2_q[0]`` to ``i_high_q[7]`` of unit 0), at +14.3
ps: the spares no longer touch it. The worst hold at FF, +4.4 ps, is a
new path of the ECO, the scan hop from ``spare_r0c5_flop_1`` to
``spare_r1c5_flop_0``, which the ECO's hold repair took to its 5 ps
margin on the flow's extraction; at TT the worst is the hop between
the two flops of cluster r0c5, +10.0 ps. The worst hold of the 1.1
registers on the flow's extraction went from 6.75 to 6.81 ps (trial
e03), so the 1.1 ps that hold loses against 1.1 lies on a spare hop
and not on a 1.1 path. A repair margin a picosecond or two higher on
the new hops would take it back; that was not run. Power rose by 0.42
mW against 1.1, from the spare flops' clock pins, their 30 hold buffers
and the added wire, since the spares do not switch.

4. Not run here
===============

The project's scripts that need the sign-off's extraction (worst
paths), the four-state reset simulation, cells by unit and the views
of 1.2 with their check were not run on this database here; they run in
``make signoff``, the release run.
