.. ====================================================================
.. e03_spares.rst
.. Second trial of ECO 2, after the review of the change
.. ====================================================================

==============================================
e03: ECO 2 revised for the review of the change
==============================================

1. What ran
===========

``make eco2 THREADS=8`` on a copy of the release 1.1 final database, in
``build/eco2/``, with the stage of commit bc54cd8, after ``make`` and
``make eco1`` had rebuilt releases 1.0 and 1.1 on this machine with the
checksums of run s09 (1.0 final DEF ``ab5d06fd...``, 1.1 final DEF
``9b1f67ee...``). The first plan's stage, at commit 07383db, rebuilt
the e02 database exactly (final DEF ``1fa42e59...``, netlist
``1bbfe119...``) in the same session, and that database served as the
bad input of the new check. The revised stage gives a final DEF of md5
``180ef619...`` and a netlist of md5 ``e9b729fb...``.

The checks come from the project's scripts: ``make eco2-endpoints``,
``eco2-reach``, ``eco2-targets``, ``eco2-routed``, ``eco2-floorplan``,
``make spare-arbiter-case`` and ``scripts/spare_fix_case.tcl`` at both
corners. The goal figures come from ``signoff run
signoff/golay_sync_eco2.toml --only lock,frozen,goals``, whose goals
check stopped on the figures that only a whole run measures (bench and
die area) after reading the ECO's own figures; the whole run is s11.

2. What changed from e02
========================

The review of the change (review table, G1 to G4) found that the
first plan's scan segments loaded functional nets, that up to four
spare flops a leaf moved the clock of 1.1 registers on the sign-off's
worst paths, and that the unit clusters stood away from their units'
control registers. The stage now:

1. places the arbiter, configuration and ring clusters together at
   groups of their own control registers, 10 um apart (specification,
   section 20.2);
2. puts one spare flop on a leaf at most, and only on a leaf whose
   sinks launch paths with 30 ps of setup and take paths, scan hops
   included, with 10 ps of hold on the 1.1 extraction, which the stage
   now reads (section 20.5);
3. inserts each scan segment ahead of a 1.1 flop whose scan input net
   carries scan alone, so that its wire loads no functional path
   (section 20.5).

A first try of rule 2 counted only data pins for hold. It put a spare
on the leaf of a register whose worst hold path is a scan hop (the
H4-to-H6 threshold hop, 6.75 ps), which lost 0.7 ps; scan inputs and
memories now count. A second try required 15 ps of hold on every pin,
which left so few leaves that spares went up to 274 um from theirs and
routing gave a hop of -34 ps of hold; 10 ps keeps every spare within
36 um.

3. What the stage reported
==========================

::

    eco2: cluster arbiter at (171.6, 110.2), centre of 31 of its 60 control registers within 12.0 um
    eco2: cluster config at (178.7, 122.2), centre of 8 of its 22 control registers within 12.0 um
    eco2: cluster ring at (169.7, 125.5), centre of 29 of its 36 control registers within 12.0 um
    eco2: 63 clusters, 1260 spare cells, 126 spare flops
    eco2: legalization: 0 cells of 1.1 moved
    eco2: 2205 spare inputs tied low
    eco2: 515 ungated leaves
    eco2: 126 leaves take one spare flop each
    eco2: core_clk insertion points: 4907 on scan-only nets, 33787 on shared nets with slack
    eco2: ring_clk insertion points: 1 on scan-only nets, 277 on shared nets with slack
    eco2: 16 segments, 16 flops of 1.1 with a new scan input
    eco2: 480 nets routed again
    eco2: routed spares: fast setup WNS 209.8 ps TNS 0.0 ps, hold WNS -7.0 ps TNS -49.0 ps
    eco2: after repair: slow setup WNS 7.5 ps TNS 0.0 ps, hold WNS 20.2 ps TNS 0.0 ps
    eco2: after repair: fast setup WNS 210.8 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps
    eco2: 43360 flops on 33 chains

The 15 core_clk segments went in on scan-only nets with 12.1 to 28.0
um of scan wire, and the ring segment on a shared net whose driver has
over 100 ps of setup slack, with 3.6 um. The chosen leaves lie 0.4 to
35.7 um from their spare flops. Hold repair added 30 LVT buffers on
the new hops (19 in e02), since the spare flops now sit on leaves that
clock them later than the nearest leaf would.

4. Before and after
===================

Flow extraction; the sign-off figures are in run s11.

==================================  ============  ============  ============
Figure                              1.1           e02           e03
==================================  ============  ============  ============
Setup WNS, SS                       +7.5 ps       +7.4 ps       +7.5 ps
Hold WNS, FF                        +6.8 ps       +6.1 ps       +5.3 ps [1]
Worst hold of 1.1 registers, FF     +6.75 ps      +6.07 ps      +6.81 ps
Largest setup loss, 1.1 register    n/a           10.3 ps       1.95 ps
under 30 ps at SS
1.1 registers whose clock moves     n/a           1,329         2,188
more than 1 ps, SS
Largest clock move, SS              n/a           +4.3 ps       +3.8 ps
Logic cells                         134,210       135,489       135,500
Hold buffers of the ECO             n/a           19            30
Final utilization                   69.71%        70.07%        70.07%
SLVT share                          8.2%          8.1%          8.1%
Skew, core_clk registers            18.5 ps       n/a           18.5 ps
``commit_q`` worst setup slack      +116.4 ps     +116.8 ps     +117.1 ps
Largest reach, 95th percentile      n/a           25.4, 21.3    25.4, 21.3
                                                  um            um
Arbiter control registers, median   n/a           48.2 um       11.8 um
to their own cluster
==================================  ============  ============  ============

[1] On a new scan hop, which repair takes to 5 ps; the worst hold of
the 1.1 registers is the line below.

More 1.1 registers see their clock move, because 126 leaves now take
one spare each where 77 took up to four, but none of them is on a
leaf with a tight path, and the moves on each leaf are smaller.

The register comparison (``make eco2-endpoints``) reported::

    corner slow: 43234 registers before, 43360 after, 126 new, 0 missing
    clock arrival (not judged): largest move +3.79 ps at g_hyp[0].g_used.u_bank.stage[4].u_stage.pipeline.b_q[39]$_SDFF_PP0_; 2188 registers move more than 1 ps
    data slack: worst 7.46 ps before, 7.46 ps after; 363 registers under 30 ps before, largest loss +1.95 ps at g_hyp[5].g_used.u_bank.u_metric.ga_metric[21]$_SDFF_PP0_, 0 lose more than 2 ps
    output slack: worst 7.46 ps before, 7.46 ps after; 834 registers under 30 ps before, largest loss +1.80 ps at u_arbiter.u_cordic.y_q[23]$_SDFFE_PP0P_, 0 lose more than 2 ps
    PASS: tight registers of the earlier release (under 30 ps) against a loss of 2 ps at the slow corner
    corner fast: 43234 registers before, 43360 after, 126 new, 0 missing
    clock arrival (not judged): largest move +2.27 ps at g_hyp[0].g_used.u_bank.stage[4].u_stage.pipeline.b_q[39]$_SDFF_PP0_; 444 registers move more than 1 ps
    data slack: worst 11.90 ps before, 11.91 ps after; 0 registers under 10 ps before, largest loss none, 0 lose more than 2 ps
    output slack: worst 6.75 ps before, 6.81 ps after; 24 registers under 10 ps before, largest loss +0.05 ps at g_hyp[2].g_used.u_bank.stage[7].u_stage.u_delay_line.tap[62].stored_q[14]$_DFF_P_, 0 lose more than 2 ps
    PASS: tight registers of the earlier release (under 10 ps) against a loss of 2 ps at the fast corner

The check was later extended to scan inputs, ports and the worst
slack over the whole block, spares included (commit 82428b9, review
table, J1). On this database it passes, with the worst hold at FF
6.75 ps before and 5.34 ps after, on the hop into
``spare_r1c5_flop_0``, and ``scan_in[30]`` at 20.06 ps before and 8.18
ps after. It fails on a copy of the 1.2 fast report with that hop set
to 3.0 ps ("worst scan slack falls by 3.75 ps").

The two largest losses are on registers whose leaves took no spare:
``y_q[23]`` is clocked 1.4 ps later, and ``ga_metric[21]`` loses on
its data path. Both come from the router's moves of neighbouring
wires, which the 2 ps of the bar allow for.

The comparison was seen to fail on a bad input: the e02 database, at
the slow corner, with 27 tight registers losing more than 2 ps of data
slack and 36 of output slack, the largest 10.3 ps on derotator
``sample_q[12]``. At the fast corner e02 passes this bar (largest loss
of a tight register 0.71 ps), though its worst 1.1 hold fell from 6.75
to 6.07 ps, within the 2 ps.

The reach check reported::

    largest                       25.4 um  r5c1  g_hyp[6].g_used.u_bank.stage[7].u_stage.u_delay_line.tap[15].stored_q[13]$_DFF_P_
    95th percentile               21.3 um
    mean                          12.5 um

    Control registers by unit (not judged)
      unit                         count   median to own  own in reach  own nearest
      arbiter                         60         11.8 um            42           34
      config                          22         13.4 um            22            7
      ring                            36          7.9 um            35           23

    PASS spare_reach: 43,234 registers within 30.0 um of 63 complete clusters, largest 25.4 um

On the e02 database the same lines read 48.2 um, 2 and 0 for the
arbiter, 16.8 um, 22 and 0 for the configuration, and 9.1 um, 35 and
25 for the ring node.

5. Spare fixes
==============

The worked configuration fix (specification, section 20.7) on this
database, placement estimates: the OR2 of ``config`` 9.7 um from the
OR3 and 11.9 um from ``cfg_loaded``; setup at SS +115.9 ps extracted
before, +46.8 ps after; hold at FF +90.8 ps after.

``make spare-arbiter-case`` (routed, extracted)::

    case: u_arbiter.winner\[0\]$_SDFFE_PP0P_ gated by u_arbiter.mask_count_q\[0\]$_SDFFE_PP0P_ through spare_arbiter_and2_0; spare 5.4 um from the register, 6.4 um from the D driver _131165_, 3.3 um from the term
    case: u_arbiter.commit_q$_SDFFE_PP1P_ gated by u_arbiter.inverted_q$_SDFF_PP0_ through spare_r3c5_and2_0; spare 13.0 um from the register, 48.9 um from the D driver _145031_, 29.5 um from the term
    case: u_arbiter.state\[0\]$_SDFFE_PP0P_ gated by u_arbiter.state\[1\]$_SDFFE_PP0P_ through spare_arbiter_and2_1; spare 3.3 um from the register, 3.7 um from the D driver _137731_, 3.5 um from the term
    case: u_arbiter.winner\[0\]$_SDFFE_PP0P_ setup 12.1 -> -17.9 ps (-30.0), hold 88.1 -> 49.7 ps (-38.4)
    case: u_arbiter.commit_q$_SDFFE_PP1P_ setup 73.1 -> 38.8 ps (-34.3), hold 76.1 -> 58.6 ps (-17.5)
    case: u_arbiter.state\[0\]$_SDFFE_PP0P_ setup 103.1 -> 76.1 ps (-26.9), hold 79.9 -> 36.8 ps (-43.1)

The slacks are worst over both corners on the flow's extraction. The
case script's own first run stopped on a register name
(``commit_q`` is a set-type flop in the netlist) and was run again.
``winner[0]`` fails even with the spare 5.4 um away: its D pin has only
12.1 ps, and one gate costs 27 to 34 ps. The specification lists the
five control registers that a gate at the register can't serve.

6. Goals
========

The partial run measured 1,290 cells added (1,260 spares and 30 hold
buffers), none removed, resized or moved, and 648 nets routed again.
``frozen`` passed 8 of 8 items, with 126 changes allowed on the clock
tree and 142 on the logic, after the exception list took the 16 new
rewired flops from ``build/eco2/flow/1_spares_rewired.txt``. The
goals are now at most 1,402 cells added, none removed, resized or
moved, and 780 nets routed again (specification, section 20.8).

7. Not checked here
===================

The worked configuration fix is still timed on placement estimates
only. The arbiter cases are timed on the flow's extraction, not the
sign-off command's. The picture ``e03_spares.png`` shows the clusters
of this trial (``make picture-release``); ``e02_spares.png`` is that of
the first plan.
