.. ====================================================================
.. r04_clock_trees.rst
.. Clock trees and repair behind them
.. ====================================================================

==========================
r04: clock trees
==========================

1. Trials
=========

The clock plan puts the 34 clock gates at equal depth at the taps of a
central trunk, with the ungated branches behind an always-enabled gate.
Two ways of building that were tried on the placed database of r03 and
left out:

* Giving the tree builder ``core_clk`` and the 34 gated nets as separate
  roots left the registers 273 ps apart, because the gated nets are then
  not balanced against the rest. Building the gated nets first and
  ``core_clk`` after them came out no better than one tree over the
  whole network.
* Cloning the gates per leaf cluster (34 to 165 gates) gave 13.7 ps of
  skew, but the equivalence run then ended without an answer after
  1,216 s, where the uncloned tree was proved in 82 s.

An always-enabled gate in front of the ungated branches needs a gate
instance in the RTL, which the frozen units do not have.

2. Tree
=======

The stage builds one tree over the whole ``core_clk`` network with a
skew bound of 35 ps, BUFx8 to BUFx16f buffers in LVT and clock wires
priced on M5. A BUFx16f at the south pin drives one at the core centre,
which splits into four branches, nine levels deep. The macros' clock
pins are taken off before the tree, since the builder would put them on
a tree of their own, and each macro gets its own BUFx16f hung one level
above the leaf of the nearest ungated register of its lag memory. The
functional constraints are read again with the tree built, then setup
and hold are repaired at both corners and the cells legalized.

3. Result
=========

The RTL is that of commit 367c17b, the placement that of r03 and the
stage script that of commit 53e1923. Parasitics are still
placement estimates.

============================  ==============================
Figure                        Value
============================  ==============================
Skew, core_clk, SS            16.1 ps over 42,836 register pins (limit 60)
Insertion delay, SS           280.3 to 296.5 ps
Macro clock pins              4 to 11 ps after the register mean
Slowest register clock edge   47.1 ps at SS, 36.2 ps at TT
Clock buffers                 1,258 core, 10 ring, 8 macro
Hold buffers                  1,270
WNS setup, SS                 +11.6 ps
WNS hold, SS                  +36.5 ps
WNS setup, FF                 +189.8 ps
WNS hold, FF                  +7.6 ps
Cells, SLVT share             129,055, 9.7%
Broadcasts                    ``afe_q`` +35.4 ps, ``commit_q`` +44.7 ps
============================  ==============================

The hold miss of r03 at the lag memory inputs is repaired here: the
worst macro input now has +13.6 ps at FF. The skew check was seen to
fail with its limit set to 10 ps, and on the placed database, which has
no tree.

4. Open
=======

The skew figure is the spread of late arrivals. Latest late against
earliest early, with the 5% derates and no common-path credit, is
61.2 ps. Which of the two the sign-off's skew figure follows is seen only
in the whole sign-off run, after routing. The tree does not follow the
plan's gate structure, so review finding R10 keeps its fix open.
