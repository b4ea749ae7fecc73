.. ====================================================================
.. s04_clean_signoff.rst
.. make signoff on a clean clone with an empty build
.. ====================================================================

=========================================
s04: make signoff from a clean checkout
=========================================

1. What ran
===========

``make signoff THREADS=8 SIGNOFF_JOBS=6`` on a fresh clone of commit
04bd491 under ``/var/cache``, with an empty build folder and an empty
home folder, on the 15-core, 47 GB build machine. The target rebuilt
the block from synthesis to the merged GDS, ran
``signoff run signoff/golay_sync.toml -j 6`` (sign-off 1.6d) and then
the project's own scripts on the routed block. It ended with exit code
0 after 69.0 minutes.

The rebuilt synthesized netlist, final netlist, final DEF and SPEF have
the same checksums as those of the layout of run r06, so every layout
figure of r06 holds for this run.

2. Steps
========

Each step of the target is listed below with its wall time, the peak
resident memory of its largest single process, and the peak memory in
use on the whole machine while it ran.

==============  ======  ========  ===========  =============
Step            Result  Time      Largest      Machine peak
==============  ======  ========  ===========  =============
layout          PASS    284 s     2.8 GB       3.3 GB
signoff         PASS    3,523 s   15.4 GB      28.4 GB
routed          PASS    14 s      1.9 GB       2.0 GB
targets         PASS    16 s      1.5 GB       2.0 GB
floorplan       PASS    0 s       0.2 GB       0.8 GB
reset_x         PASS    1 s       0.2 GB       0.8 GB
scan_shift      PASS    147 s     3.7 GB       6.6 GB
equiv_routed    PASS    67 s      3.4 GB       5.1 GB
handoff         PASS    29 s      1.5 GB       2.1 GB
views           PASS    13 s      1.2 GB       1.7 GB
paths           PASS    13 s      1.2 GB       1.7 GB
units           PASS    31 s      0.3 GB       1.0 GB
==============  ======  ========  ===========  =============

The sign-off is the largest step. The block has 119,061 synthesized
cells, past the 110,000 that the sign-off machine is stated to fit in
one level. At six jobs its largest tool took 15.4 GB and the machine
peaked at 28.4 GB of 47 GB, and the run took 59 minutes, so this size
fits the machine with room to spare.

3. Sign-off verdict
===================

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS golay_sync: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

Every figure equals that of s03, and ``record`` finds each main figure
equal to its row in ``runs/signoff.csv``. The goal ``die_area_um2``,
which joined the limits at RTL freeze, passes at 40,911.8 um2 against
at most 40,912. The mutant check catches 28 of 30 and 20 of 20, with
the tests of run m02.

``lock`` was not applicable in this clone, since a clone under
``/var/cache`` has no locked limits beside it, and so the copy was not
compared there. In the working checkout ``signoff lock`` gives LOCK
PASS, and the release run s05 was made in a clone beside them. The
other checks that were not applicable have nothing to judge here: no
view is frozen, the kit has no antenna rules, no view is listed as
rebuilt, the block has no hardened partition and no fault is listed.

The DRC deck ran on a draw of 89 of the die's 442 windows, clean, with
86,745 markers in the 13 rules that stock blocks break too.

4. Own scripts
==============

The project's scripts on the routed block are listed below with their
result.

======================================  =================================
Script                                  Result
======================================  =================================
Routed slack, own extraction            setup +9.45 ps (SS), hold
                                        +7.91 ps (FF), 0 router
                                        violations
Skew in the core domain                 31.9 ps over 42,836 register
                                        clock pins, limit 60 [1]
Utilization at start and end            66.15% and 69.34%
SLVT share                              8.0% of 132,899 cells, limit 28%
``afe_q`` broadcast                     428 endpoints single-cycle,
                                        +54.6 ps
``commit_q`` broadcast                  8,706 endpoints single-cycle
                                        (29 gate enables, 8 write
                                        enables), +116.7 ps
Floorplan and scan rules                45 of 45
Four-state reset simulation             passes
Shift simulation                        33 of 33 chains
Equivalence of the routed netlist       EQUIVALENT
Views at a two-instance top             every group met, within 8.6 ps
                                        of the block (as run v01)
======================================  =================================

[1] Wrong: the skew script never read its extraction back, so the
timer saw no clock wires. With the fix (commit d8ba03c) the same layout
gives 18.5 ps at 264.7 to 283.1 ps.

5. Worst paths
==============

The twenty worst setup paths at SS and hold paths at FF, one per
endpoint, are listed below (``make paths``), timed on the sign-off's own
extraction of each corner with the functional constraints. The unit of
each end is taken from the register's name. Stages count the cells on
the data path.

=====  ========  ======  ======================================  ======================================
Rank   Slack     Stages  Start                                   End
=====  ========  ======  ======================================  ======================================
1      14.26     19      splitter stage 1, unit 0, ``i_d2_q``    splitter stage 1, unit 0, ``i_high_q``
2      14.78     22      arbiter ``pair_im_q``                   arbiter ``sum_im_q``
3      14.98     18      derotator lane 3 ``sample_q``           derotator lane 3 ``scaled_im_q``
4      16.36     18      derotator lane 2 ``sample_q``           derotator lane 2 ``scaled_im_q``
5      16.61     19      derotator lane 3 ``sample_q``           derotator lane 3 ``scaled_re_q``
6      16.70     18      arbiter CORDIC ``x_q``                  arbiter CORDIC ``y_q``
7      16.93     18      arbiter CORDIC ``step_q``               arbiter CORDIC ``y_q``
8      17.26     14      lag memory H0 ``data_d3``               estimator H0 ``products_q``
9      17.50     17      bank H4 stage 8 delay line              bank H4 stage 8 pipeline
10     17.87     16      bank H5 stage 8 delay line              bank H5 stage 8 pipeline
11     18.00     16      derotator lane 2 ``cosine_q``           derotator lane 2 ``scaled_im_q``
12     18.15     18      lag memory H0 ``data_d3``               estimator H0 ``products_q``
13     18.30     19      arbiter CORDIC ``step_q``               arbiter CORDIC ``y_q``
14     18.35     24      splitter stage 1, unit 1, ``q_d3_q``    splitter stage 1, unit 1, ``q_high_q``
15     18.60     16      bank H5 stage 8 pipeline                bank H5 metric ``ga_metric``
16     18.60     15      estimator H0 ``products_q``             estimator H0 ``acc_b1_im``
17     18.91     13      lag memory H0 ``data_d3``               estimator H0 ``products_q``
18     19.25     15      derotator lane 0 ``sine_q``             derotator lane 0 ``scaled_re_q``
19     19.35     17      lag memory H0 ``data_d3``               estimator H0 ``products_q``
20     19.36     20      derotator lane 3 ``sample_q``           derotator lane 3 ``scaled_re_q``
=====  ========  ======  ======================================  ======================================

Setup slacks are in ps. By ending unit, the derotator has 6 of the 20
(worst +14.98 ps), the H0 estimator 5 (+17.26), the arbiter 4
(+14.78), banks H4 and H5 3 (+17.50) and the splitter 2 (+14.26).

The hold list at FF is given below in the same form.

=====  ========  ======  ======================================  ======================================
Rank   Slack     Stages  Start                                   End
=====  ========  ======  ======================================  ======================================
1      7.28      2       port ``scan_in[24]``                    bank H0 delay line, scan input
2      7.96      0       arbiter ``mask_q``                      arbiter H5 tracker, scan input
3      8.59      0       lag memory H1 ``data_d3``               bank H1 stage 2 pipeline, scan input
4      8.60      0       estimator H1 ``products_q``             estimator H1 ``products_q``, scan input
5      8.69      0       bank H4 stage 4 pipeline                bank H4 stage 5 delay line, scan input
6      8.90      0       bank H5 stage 3 delay line              bank H5 stage 2 pipeline, scan input
7      8.90      0       bank H2 stage 6 pipeline                bank H2 stage 6 delay line, scan input
8      8.92      0       bank H6 stage 9 delay line              bank H6 stage 6 delay line, scan input
9      9.08      0       bank H6 stage 9 delay line              bank H6 stage 9 delay line, scan input
10     9.12      0       bank H0 stage 7 delay line              bank H0 stage 6 delay line, scan input
11     9.20      0       lag memory H4 ``lag_q``                 estimator H6 ``products_q``, scan input
12     9.21      0       bank H2 stage 4 pipeline                bank H2 stage 5 delay line, scan input
13     9.23      0       bank H4 stage 4 pipeline                bank H4 stage 6 delay line, scan input
14     9.24      0       lag memory H1 ``data_d3``               lag memory H1 ``data_d3``, scan input
15     9.31      0       estimator H3 ``acc_b1_re``              estimator H3 ``est_re_q``, scan input
16     9.38      0       bank H6 stage 9 delay line              bank H6 stage 9 delay line, scan input
17     9.41      0       splitter stage 2 ``q_d1_q``             splitter stage 2 ``q_d1_q``, scan input
18     9.49      0       bank H6 stage 9 delay line              bank H6 stage 9 delay line, scan input
19     9.58      0       bank H4 stage 8 delay line              bank H4 stage 8 delay line, scan input
20     9.60      0       bank H6 stage 9 delay line              bank H6 stage 9 delay line, scan input
=====  ========  ======  ======================================  ======================================

Hold slacks are in ps. Every one of the twenty ends on a scan input.
The first is a port path whose budget is tied to the register nearest
the mean clock arrival. The report picks that register in a session
with the FF libraries alone, while sign-off picks its own, and
sign-off's FF hold report does not list this path among its worst, so
its figure there is above 7.95 ps.

6. Where the margins go
=======================

The setup margin of 14.3 ps is spent in arithmetic carry chains of 14
to 24 cells: the half-band adders of the splitter's first stage, the
arbiter's autocorrelation sum and CORDIC, the derotator's complex
multiply and the H0 estimator's products. On the worst path the
launching register takes 67 ps, a chain of full adders and
majority gates takes most of the rest, and a single RVT full adder
(``FAx1_ASAP7_75t_R``) takes 81.5 ps of it. The clock reaches the
launching register 272 ps after the pin. If a later change ate this
margin, the first step would be to move the RVT and LVT cells on these
chains to SLVT, since the share is 8.0% against a cap of 28%, and to
upsize the full adders on them, both as an ECO on the routed
database. A register inside a carry chain would be an RTL change
and would move the latency budget, so it comes last.

The hold margin of 7.95 ps is spent on scan hops, where a flop's
inverted output drives the next flop's scan input with no cell between
them. The functional mode times them because the scan input keeps its
hold check with ``scan_en`` at 0. The clock tree and global route
stages repair hold with 10 ps of margin on estimated wires, and these
hops came out at 8 to 10 ps once extracted. If a change ate this
margin, the first step would be a hold buffer on each such hop, next to
the receiving flop, as an ECO on the routed database. A scan hop
carries no functional path, so the buffers cost no setup margin.

7. Not checked
==============

``lock`` was not compared in this clone (section 3). The DRC deck ran
on 89 of 442 windows. The lag memories are typical-only black boxes, so
every figure that rests on them is an estimate. The bench ran on the
RTL and on both netlists from four start states, with the new run
``status_hold`` of m02 included.
