.. ====================================================================
.. r01_trial_netlist.rst
.. Trial synthesis and placement at full size
.. ====================================================================

=========================================
r01: trial synthesis and placement
=========================================

1. Run
======

The first full-size synthesis of the RTL at ``CHANNELS`` = 4 (commit
ce8f724), placed with the floorplan, macro row, scan swap, pin and power
grid scripts of commit 64b7101, without timing repair. Timing is func
mode at the SS corner with 5% OCV, 21 ps setup uncertainty, scan flops,
ideal clocks and placement parasitics.

2. Cells by unit
================

Synthesis gave 119,069 cells, 43,109 of them registers, with 22,529 um2
of cell area. The count by unit below comes from a second synthesis with
each unit's hierarchy kept (121,419 cells in all), against the plan's
estimate.

=========================  ========  ==========  ========
Unit                       Cells     Registers   Plan
=========================  ========  ==========  ========
Banks H0 to H3 (each)      7,505     3,102       4,900
Banks H4, H5 (each)        11,124    5,717       8,300
Bank H6                    17,829    11,552      14,500
Estimators (7)             14,640    1,421       35,000
Mode arbiter               9,802     1,254       4,000
Derotator                  9,457     996         12,000
Splitter                   8,944     1,616       8,000
Lag memories (7)           6,349     1,919       7,000
Ring node                  1,139     271         2,000
Core side of crossings     539       136
Sample input, time base    412       102         300
=========================  ========  ==========  ========

The banks are 70,137 cells against the plan's 50,700. Every ASAP7 flop
that has a scan twin has only an inverted output, and registers keep
their polarity for the equivalence proof, so 22,590 inverters stand at
register outputs. The delay lines avoid them by storing every second
stage inverted.

3. Placement
============

The core is 250.3 x 156.3 um (aspect 1.60) with 579 rows. Utilization is
66.2% at the scan stage (cells at their scan-twin size, ties, taps and
macros) and 67.5% after placement. The placed block holds 127,290 cells,
7.0% of them SLVT.

================================  ============
Figure                            Value
================================  ============
WNS, func, SS                     -90.7 ps
TNS, func, SS                     -4,257 ps
Failing endpoints                 185
``commit_q`` to registers         +154.9 ps
``commit_q`` to gate enables      +325.6 ps
``afe_q`` broadcast               +71.4 ps
================================  ============

The worst path runs from ``g_hyp[4].g_used.u_estimator.products_q`` to
the block sum, through about 18 cells. Its delay comes from small full
adders driving 5 to 6 fF at 140 to 200 ps of slew, not from logic depth.
A trial ``repair_timing -setup`` on this database closed setup in 21 s
with SLVT at 7.1%, so the placement stage now repairs timing (r03).

The early sign-off run on this database passed every check it runs
(lock, SDC, constrained endpoints, exceptions and taps) in both modes.
Hold and the fast corner were not examined.

4. Size
=======

At ``CHANNELS`` = 4 the block is far above the planned 82,000 placed
cells, and above the sign-off machine's capacity of about 110,000
synthesized cells. The count at ``CHANNELS`` = 2 is in r02.
