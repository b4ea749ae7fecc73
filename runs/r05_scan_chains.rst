.. ====================================================================
.. r05_scan_chains.rst
.. Scan chains stitched after global placement
.. ====================================================================

============================
r05: scan chains
============================

1. Change
=========

Until this run every scan input was parked on the ``scan_en`` net,
so placement built a ``scan_en`` tree of 2,991 cells for 86,252 loads.
The chains are now stitched right after global placement, by location:
the flops of each clock domain are ordered along a Hilbert curve over
the die and cut into 32 core chains, whose lengths differ by one, and
one ring chain. Each synchronizer's first stage sits directly before
its own second stage, so no chain ends on a first stage. The
``scan_en`` tree is then rebuilt for its 43,143 real loads.

ASAP7's scan flops have only an inverted output, so every hop inverts.
A bit applied at ``scan_in[c]`` appears at ``scan_out[c]`` after as
many shift edges as the chain has flops, inverted when that number is
odd. The lengths stand in ``scan_chains.rpt`` beside the placed
database.

2. Result
=========

The RTL is that of commit 367c17b and the flow that of commit e2bcbdd.
Parasitics are placement estimates.

================================  ============  ============
Figure                            r03, r04      r05
================================  ============  ============
Core chains, lengths              none          20 x 1,339, 12 x 1,338
Ring chain, length                none          273
``scan_en`` tree cells            2,991         1,146
Placed cells                      126,509       124,819
WNS setup, SS, placed             +13.5 ps      +16.0 ps
WNS hold, FF, placed              -8.4 ps       -2.5 ps
Skew after the clock tree         16.1 ps       14.7 ps
WNS setup, SS, clock tree         +11.6 ps      +11.5 ps
WNS hold, FF, clock tree          +7.6 ps       +5.4 ps
Cells after the clock tree        129,055       130,519
SLVT share after the clock tree   9.7%          8.1%
``afe_q`` worst slack, placed     +38.7 ps      +55.4 ps
``commit_q`` worst slack, placed  +68.7 ps      +107.0 ps
================================  ============  ============

The shift simulation pushes a 0011 pattern with a marker through every
chain of the placed netlist, with ``scan_en`` held high and both clocks
at 5 ns, and checks every ``scan_out`` at exactly the chain length with
the expected inversion. It passed on all 33 chains, and failed on a copy
of the netlist with one scan input rewired past a flop (chain 24, the
pattern seen one shift early). The stitched netlist was proved equal to
the RTL with ``scan_en`` held at 0.

The placement and clock tree stages now end with a connectivity check of
both supply nets. Both nets were in one piece in both stages, and the
check stopped the stage (PSM-0069) on a copy of the database whose VDD
straps on M8 had been removed.

3. Not checked
==============

Shift-mode hold after the clock tree: the chains mix gated and ungated
flops, and a hop into a gated flop, whose clock comes later, is a hold
risk that only the shift constraints show. Capture through the chains
is not simulated.
