.. ====================================================================
.. e01_eco1_trial.rst
.. Trial of ECO 1 on a copy of the routed 1.0 database
.. ====================================================================

=======================================
e01: trial of ECO 1 on the 1.0 database
=======================================

1. What ran
===========

``make eco1`` on a copy of the release 1.0 final database, in
``build/eco1/``, with the patched RTL of ``eco/rtl.patch``
resynthesized by the release's script. Each stage of the ECO was run
again after each fix below, from the same start, in 1 to 4 minutes on
eight threads. The figures in section 4 are those of the last round,
whose flow is the one committed.

2. Patch
========

The cone comparison of the two synthesized netlists found 125 added
flops and 23 changed ones (16 bits of ``ring_out_data`` and the 7 old
bits of ``status_q``), with 1,168 cone cells. The ECO stage reported::

    eco1: 1293 cells added (125 flops), 23 flops rewired, 168 dead cells removed
    eco1: 84 cone inputs moved to a nearer buffer of their net
    eco1: first legalization: 0 cells of 1.0 moved
    eco1: placed patch: slow setup WNS -155.4 ps TNS -1847.7 ps, hold WNS 6.6 ps TNS 0.0 ps
    eco1: placed patch after repair: slow setup WNS 4.2 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps
    eco1: routed patch: slow setup WNS 7.5 ps TNS 0.0 ps, hold WNS 13.0 ps TNS 0.0 ps
    eco1: routed patch: fast setup WNS 209.3 ps TNS 0.0 ps, hold WNS -1.8 ps TNS -7.6 ps
    eco1: after repair: fast setup WNS 209.3 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
    eco1: 43234 flops on 33 chains

Detailed routing finished in its first attempt both times, with no
violation left, so the pin-access fallback was not needed.

3. Rounds and fixes
===================

Each round below was judged on the stage's own timing and the cells
that it changed.

1. The first RTL took the metric as ``metric_all[best_hyp]``, a 7-to-1
   multiplexer behind the winner's tournament. Its copied cone missed
   setup by 246.9 ps when routed unrepaired, and by 29.7 ps after
   repair. The RTL now takes the metric from the winning key of each
   class, beside the class's winner, which is the same value one
   multiplexer level earlier. The cone then missed by 162.4 ps
   unrepaired.
2. Repair on the whole routed block moved 45 cells of 1.0 by one site
   and padded every scan hop under 10 ps, adding 2,084 hold buffers for
   38 failing ends, because the repair keeps slack in hand at ends that
   already meet the margin. The 1.0 cells are now locked during repair,
   and hold repair counts only ends that miss the margin. It added 44
   hold buffers.
3. Setup repair before routing, on placement estimates, saw some 1.0
   paths worse than their extracted wires are and buffered their nets.
   With a margin of 8 ps it added 731 buffers, and at 0 ps one of its
   buffers took ``u_arbiter.sum_im_q[19]`` from +18.6 ps to +6.3 ps after
   routing. Every net between 1.0 cells alone is now held as well, so
   repair changes only the new cells and the nets that they load.
4. New flops were created with plain brackets in their names, where
   the database keeps them escaped. The design was equal, but the
   sign-off's extraction could not match 427 nets to their pins (run
   s07). The ECO now escapes the brackets of the names that it creates.

4. Before and after
===================

The table compares the routed 1.0 block (r06, flow extraction) with
the ECO block of the last round.

==================================  ============  ============
Figure                              1.0 (r06)     ECO 1 (e01)
==================================  ============  ============
Setup WNS, SS, flow extraction      +9.5 ps       +7.5 ps
Hold WNS, FF, flow extraction       +7.9 ps       +6.8 ps
Logic cells                         132,899       134,210
Hold buffers                        6,796         6,840
Flops on chains                     43,109        43,234
Skew, core_clk, all registers       18.5 ps       18.1 ps
Final utilization                   69.34%        69.71%
SLVT share                          8.0%          8.2%
1.0 cells moved or resized          n/a           0
==================================  ============  ============

The worst setup path is now a path of the ECO, from a tracker metric of
the arbiter to ``u_arbiter.peak[10]``, at +7.5 ps. The nearest 1.0 path,
into ``u_arbiter.part_im_high_q[15]``, went from about +9.5 ps to
+8.4 ps, as new wires were routed beside it. The skew figures are from
the corrected skew script, which reads the stage's SPEF back.

5. Goals
========

The sign-off's ``frozen`` check measured 1,479 cells added, 168
removed, none resized or moved, and 2,575 nets routed again (run s07).
The ECO configuration's goals follow from these and their reasons
(specification 19.3): at most 1,600 cells added, 168 removed, none
resized or moved, and 3,000 nets routed again.

6. Not checked here
===================

Nothing in this trial ran the sign-off, which is in the records of runs
s07 to s09. On the sign-off's own extraction (run s09) the ECO block
has +14.3 ps of setup at SS, as release 1.0, and +5.5 ps of hold at FF,
2.45 ps less than 1.0, on a scan hop into a new flop of bank H6. The changed set rests on reachability from added flops
and on whole registers, and a register whose logic changed without
reaching an added flop would be found only by the equivalence proof of
the routed netlist against the patched RTL, which passed.
