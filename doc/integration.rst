.. ====================================================================
.. integration.rst
.. Chip integration notes for the synchronizer block
.. ====================================================================

===============================
golay_sync: integration notes
===============================

1. Design
=========

``golay_sync`` is delivered as a flat hard block on ASAP7 of 254.664 by
160.650 um, with eight 128x64 two-port lag memories inside. The modem
carries two instances, one for each receive chain. Each sits between
its chain's AFE interface block and its demodulator, and both hang on
the chip's register ring. The block has two clock domains, the core on
``core_clk`` and the ring node on ``ring_clk``, which are asynchronous
to each other. Port behaviour and registers are specified in the
document "golay_sync: interface", and the design in "golay_sync: Golay
preamble synchronizer specification".

These notes are of release 2.2, one layout built from the RTL. Its
function is that of release 2.1 except in the case that the interface
description lists in its section 1, and the pins stand at new positions
on the same edges (section 3).

2. Hand-off views
=================

The views of release 2.2 are built by ``make handoff`` from the final
routed database and its extracted parasitics, into ``build/handoff/``.
The file ``MANIFEST`` in that folder names the release, the commit that
the views were built from and the checksum of each view. The views are
listed below with the step that writes each one.

========================  ==============================  ==============  ==================================
File                      Content                         Written by      Left out
========================  ==============================  ==============  ==================================
``golay_sync.gds``        layout of the routed block,     GDS merge of    layout of the lag memories, which
                          fill included                   the final DEF   are empty cells, since the kit has
                                                                          no layout for its register file
``golay_sync.lef``        abstract: outline, signal pins  SS session of   routing inside the block, since
                          on M4 and M5, ``VDD`` and       the hand-off    every layer from M1 to M9 is
                          ``VSS`` on the M9 straps        script          obstructed over the whole outline
``golay_sync_ss.lib``     timing model of the functional  SS session of   on-chip variation derates, input
                          mode, SS, 0.63 V, 100 C         the hand-off    driving cells, scan shift mode
                                                          script
``golay_sync_ff.lib``     timing model of the functional  FF session of   as for SS
                          mode, FF, 0.77 V, 0 C           the hand-off
                                                          script
``golay_sync.v``          routed netlist with scan        final layout    tap and filler cells
                          chains and clock trees          stage
``golay_sync.spef``       extracted parasitics of the     final layout    none
                          routed netlist                  stage
``golay_sync_func.sdc``   constraints of the functional   SS session of   none
                          mode as the block was closed    the hand-off
                                                          script
``golay_sync_shift.sdc``  constraints of the scan shift   copy of the     none
                          mode                            block's own
========================  ==============================  ==============  ==================================

Each timing model is written in a session of its own with only the
libraries of its corner loaded, so the fast model takes no figure from
the slow corner. The models time every port against the block's clock
pins, with the block's clock tree inside the arcs. They are written
from a copy of the functional constraints without ``set_driving_cell``,
so that no arc contains an input driver and the chip's own driver is
not counted twice. The arcs carry no on-chip variation derate, because
the model writer does not apply the derates of the constraints, so the
chip must derate the block's arcs by 5%, early and late, as the block
derates its own cells. ``scan_en`` has no arcs,
because it is held at 0 in the functional mode. It is timed in the
shift mode (section 10).

The functional constraints are written with the clock trees propagated
and with each port budget tied to the register nearest the mean clock
arrival (``-reference_pin``), as the block was closed, and keep the
``BUFx4_ASAP7_75t_R`` input driver and the 10 fF output load of section
7.

3. Pins
=======

The pins stand on the edge that faces their partner. Their positions
are given below in um along the edge, from the south-west corner of the
outline, as the LEF places them. Every signal pin is a 24 nm wide
rectangle at the outline.

======  ======================  =====  =====  ==================
Edge    Pins                    Layer  Count  Position (um)
======  ======================  =====  =====  ==================
west    ``afe_valid``           M4     1      y 46.572
west    ``afe_data``            M4     80     y 40.332 to 50.604
east    ``dm_data``             M4     80     y 31.116 to 70.860
east    ``dm_valid``            M4     1      y 64.716
east    ``dm_desc_valid``       M4     1      y 74.700
east    ``dm_desc_freq``        M4     24     y 61.260 to 71.052
east    ``dm_desc_mode``        M4     2      y 98.028 to 108.588
east    ``dm_desc_hyp``         M4     3      y 111.084 to 116.556
east    ``dm_desc_time``        M4     16     y 107.244 to 112.332
east    ``dm_det``              M4     7      y 111.660 to 131.628
north   ``ring_clk``            M5     1      x 152.460
north   ``ring_rst_n``          M5     1      x 152.748
north   ``ring_in_valid``       M5     1      x 153.708
north   ``ring_in_data``        M5     16     x 153.900 to 155.820
north   ``ring_out_valid``      M5     1      x 154.668
north   ``ring_out_data``       M5     16     x 152.556 to 154.284
south   ``core_clk``            M5     1      x 140.940
south   ``core_rst_n``          M5     1      x 120.108
south   ``scan_en``             M5     1      x 120.012
south   ``scan_in``             M5     33     x 0.780 to 253.836
south   ``scan_out``            M5     33     x 95.532 to 168.876
======  ======================  =====  =====  ==================

The bus groups of each edge interleave within the ranges given. The lag
memories stand in one row along the south edge, and the south pins are
placed in the channels between them. The block routes signals on M2 to
M7 and uses M8 and M9 for its supply mesh, and every layer is
obstructed over its outline, so chip signals must not be routed across
it.

4. Clocks
=========

The clocks are listed below. No clock is divided inside the block, and
no phase relation between the two is needed, because every signal that
crosses between them is synchronized inside.

=============  =====  ==================  ================  ====================
Clock          Pin    Functional period   Shift period      Relation
=============  =====  ==================  ================  ====================
``core_clk``   south  710 ps (1.408 GHz)  5 ns (200 MHz)    asynchronous to ring
``ring_clk``   north  10 ns (100 MHz)     5 ns (200 MHz)    asynchronous to core
=============  =====  ==================  ================  ====================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS, TT and FF,
with 5% on-chip variation derates, a setup uncertainty of 21 ps and a
hold uncertainty of 8 ps. The jitter of the chip's clocks at the
block's pins must fit within these uncertainties.

Each clock has one tree inside the block, built from its pin. Its
insertion delay, as the chip sees it, is given below for an edge of
40 ps at the pin, with no driving cell and no derate, on the block's
extraction that is handed off with the views. Earliest and latest are
the rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path`` of
the timing models of run r09, taken over every register and lag memory
clock pin. The mean is taken over the registers alone, of the midpoint
between early and late arrival, and is measured on the final database
with ``scripts/report_insertion.tcl`` (``make insertion``), which also
gives the TT row, since there is no TT model. Both are of run r09.

=============  ======  ============  ============  ============
Clock          Corner  Earliest      Latest        Mean
=============  ======  ============  ============  ============
``core_clk``   SS      226.1 ps      265.0 ps      242.4 ps
``core_clk``   TT      171.5 ps      203.4 ps      184.8 ps
``core_clk``   FF      139.7 ps      169.1 ps      152.2 ps
``ring_clk``   SS      72.7 ps       81.6 ps       77.2 ps
``ring_clk``   TT      56.0 ps       63.0 ps       59.5 ps
``ring_clk``   FF      46.0 ps       51.9 ps       49.0 ps
=============  ======  ============  ============  ============

The chip's tree must clock its own registers that talk to the block's
ports at the pin's arrival plus the mean, at each corner. For
``ring_clk`` the mean lies within 0.1 ps of the midpoint of earliest and
latest. For ``core_clk`` it lies 2.2 ps (FF) to 3.1 ps (SS) before the
midpoint, so a tool that balances to the models' midpoint clocks the
chip's registers up to 3.1 ps later than the mean. The chip's tree
should be balanced to the mean.

The clock tree tables carry no derate, and neither do the timing arcs
of section 2. Earliest and latest differ by the spread of the arrivals
and by the libraries' range of pin capacitance. The figures grow by 0.8
to 2.5 ps for each 10 ps of slew at the pin between 20 and 80 ps, and
the models hold the range from 0 to 320 ps. An edge of 40 ps is
assumed, close to the slowest edge that the block's tree gives a
register (29.4 ps at TT in the sign-off's ``clocks`` check, run s19).

The mean arrival of the sign-off's ``clocks`` check is larger than the
insertion delay above, because it counts the ``BUFx4_ASAP7_75t_R``
driving cell of the constraints on the clock pin, the derates and the
sign-off's own extraction. The port budgets of section 7 count from
that mean.

At SS that mean is 243.2 ps for ``core_clk`` and 96.3 ps for
``ring_clk`` (run s19). At SS the 278 port registers of ``core_clk`` lie
within 7.3 ps of the sign-off mean, and the 143 of ``ring_clk`` within
1.1 ps.

5. Resets
=========

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each
is sampled by a two-stage synchronizer in its domain, so assertion and
release both take effect at the second rising edge of the domain's
clock. A reset must last at least three cycles of its domain's clock
(2.13 ns for the core, 30 ns for the ring), with the clock running. A
shorter reset, or one that ends while its clock is stopped, may be
missed. The resets carry no budget against a clock, and the chip only
has to keep them free of glitches.

The two resets are independent, and either can be asserted alone at
any time. What each does at the ports is listed below. The interface
document, sections 3 and 9, gives the edges.

=============  ==========================  ===========================  ===========================
Reset          AFE input                   Demodulator output           Ring ports
=============  ==========================  ===========================  ===========================
core alone     zeros taken in place of     valid, descriptor and        words forwarded, reads
               ``afe_data`` at edges       flags low, data and          answered, writes and
               ``A+1`` to ``R``, then      descriptor fields zero,      commands refused (status 1)
               words as usual              then low until armed         until the core copy is
                                                                        reloaded
ring alone     taken as usual              as usual until the reload    words dropped and
                                           of the defaults stops the    ``ring_out_valid`` low
                                           search, then low until       during the reset,
                                           armed                        registers at defaults
both           as for a core reset         as for a core reset          as for a ring reset
=============  ==========================  ===========================  ===========================

After power-up the block is brought into use in the following order:

1. Start both clocks, with ``scan_en`` low.
2. Assert both resets for at least three cycles of their clocks, then
   release them. At power-on the core reset must not end before the
   ring reset has been low for three ``ring_clk`` edges (30 ns), since
   the core samples the ring node's request from the end of its reset
   and that request is unknown until the ring reset acts (interface
   description, section 3.1). Releasing both together after 30 ns
   meets this.
3. Read ``STATUS`` until bit 7 (core ready) is 1 and bit 8 (reload in
   flight) is 0.
4. Write ``QUAL``, ``TRACK`` and the thresholds, then send an arm.

Each threshold should be at least a third of the peak metric that its
hypothesis reaches at the expected input level. Below about a quarter
of it, H6, and H2 at ``CHANNELS`` = 2, can take the side lobe ahead of
a peak that is split across two words for the peak and find the sign
inversion early, or decide on a Gb side lobe (design review, items T1
and T4).

6. Register ring
================

The block contains one ring node, which forwards each 16-bit word with
one ``ring_clk`` cycle of latency. The ring is a daisy chain, so
``ring_out`` of each node drives ``ring_in`` of the next, and the ring
master closes the loop. A request names its target by hop count, the
number of nodes it still has to pass, and the node that receives it
with hop 0 executes it. An instance's address is therefore its position
on the chain counted from the master (0 to 7), and the two instances
need no strap pins. Any other node on the chain must decrease the hop
field of each packet that it passes.

``ring_rst_n`` should be shared by all nodes of the ring, with the ring
idle from before its assertion until all nodes have left reset. A node
that is reset alone can forward a header without its data word, and
the nodes behind it then take the next header as data.

The read-only register ``PEAK`` at 0x04 gives the metric of the
winner's peak at the last selection for link adaptation. Software reads
``STATUS`` first and then ``PEAK``, and reads both again when their
winner fields differ (interface description, section 7.7).
``STATUS[9]`` reads 1 when the node refused a request since the last
``STATUS`` read, so a burst of writes can be checked with one read after
it (interface description, section 7.4).

7. Port timing
==============

Port budgets are counted from the mean arrival of the domain's clock at
the block's registers (section 4), not from the clock pin. All
inputs are driven by ``BUFx4_ASAP7_75t_R`` and all outputs carry 10 fF.
The minimum delays are 0, so an input may change from that mean arrival
on, and an output changes no earlier than it. The budgets are listed
below, with what they leave to the block and what the partner must
meet.

==============  =====  =========  ========  ==========  ==========================================
Ports           Clock  Direction  Budget    Block path  Partner must meet
==============  =====  =========  ========  ==========  ==========================================
``afe_*``       core   input      320 ps    369 ps      AFE clock-to-output and the channel
                                                        within 320 ps, and no change before the
                                                        clock edge (hold 0)
``dm_*``        core   output     285 ps    404 ps      the demodulator's wire and setup within
                                                        285 ps, and a hold requirement of at
                                                        most 0 ps
``ring_in_*``   ring   input      4 ns      5.98 ns     the upstream node's output within 4 ns
``ring_out_*``  ring   output     4 ns      5.98 ns     the downstream node's input within 4 ns
all ports,      both   both       2 ns      2.98 ns     as the scan controller's own budget
shift mode                        (40%)
==============  =====  =========  ========  ==========  ==========================================

The block path is the period less the budget and the setup uncertainty
of 21 ps. The AFE budget is the largest share, because the AFE block
lies across a routing channel.

The views are checked at a top of two instances, as the modem carries
them (``make views-check``). The top reads only the technology LEF,
the block's abstract and one corner's model, each corner in a session
of its own, with the budgets above on its ports and the ring running
from one instance into the other. The AFE, the demodulator and
the ring neighbours are clocked there at the pin's arrival plus the
model's own clock tree delay, which is how a chip tree balanced to the
block clocks them. The worst slack of each port group is listed below,
against the routed block's own figure. Every port of the netlist is a
pin of the abstract and of both models, on the edge of section 3.

The top counts from the model's earliest and latest clock tree delay
and the block from its one reference register, and the check allows
10 ps between them.

==========================  ==========  ==========  ==========  ==========
Port group                  SS setup,   SS setup,   FF hold,    FF hold,
                            top (ps)    block (ps)  top (ps)    block (ps)
==========================  ==========  ==========  ==========  ==========
AFE inputs                  +51.4       +56.2       +6.5        +4.9
Demodulator outputs         +113.0      +134.2      +21.8       +36.3
Ring inputs                 +5,271.8    +5,269.7    +17.3       +16.2
Ring outputs                +5,727.9    +5,735.1    +45.1       +49.1
Ring hop from rx0 to rx1    +9,145.6    none        +84.8       none
==========================  ==========  ==========  ==========  ==========

These figures are of the r09 views (run s19). Every group is met at
the top. The demodulator outputs read 21.3 ps less setup slack and
14.5 ps less hold slack at the top than in the block, beyond the 10 ps
that the check allows, and on the safe side, so the views check fails
and the miss is listed in ``signoff/pending``. The top derates the models' arcs by 5% and clocks the
demodulator at the earliest arrival inside the
instance, where the block's budget counts from the register nearest
the mean.

8. Supply and IR drop
=====================

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``, 23
straps each, 1.6 um wide and 10.8 um apart, which top a mesh on M8 and
M9 over the whole outline. The chip grid connects to every strap over
its length. The specification limits the static IR drop to 3% of the
supply on each rail, with each lag memory taken at 3 mW. The block's
own drop, fed at its M9 straps, at the power of section 9, is given
below.

======  ===========  ===========  ====================================
Rail    Block drop   Limit        Left to the chip level
======  ===========  ===========  ====================================
VDD     1.76%        3%           1.24%
VSS     1.72%        3%           1.28%
======  ===========  ===========  ====================================

These figures are of sign-off run s19. The worst point of both rails
lies at the eastern lag memory of H6, the second macro from the west
core edge, near the south-west corner.

The drops of the two levels add, so the chip's drop from its bumps to
the block's M9 straps must stay within the share that the block leaves
for the sum to stay within 3%.

9. Power
========

The power of one instance at TT is taken over the quad-mode window of
the ``workload`` bench run, in which all seven banks, the estimators
and the derotator are active.

===========================  ===========
Part                         Power
===========================  ===========
Total                        158.7 mW
Lag memories (8)             85.8 mW
Sequential cells             40.9 mW
Combinational cells          18.0 mW
Clock trees                  14.0 mW
Leakage (within the above)   1.3 mW
===========================  ===========

The window runs from 15,344 to 17,169 ns of the run, and the figures
are of sign-off run s19.

The activity comes from a simulation without cell delays, so glitch
power is left out. The lag memory figure is what their typical Liberty
view and the 3 mW per macro of the limits give, and is an estimate.

10. Scan
========

The block has full scan with clock gating, in 33 chains that are
stitched by location after placement. The chains are listed below.
``build/flow/scan_chains.rpt`` gives each chain's length, and a chain
of odd length returns the shifted bit inverted.

============  ==================  ============  ===================================
Chains        Ports               Clock         Contents
============  ==================  ============  ===================================
0 to 31       ``scan_in[31:0]``,  ``core_clk``  registers on ``core_clk``, 1,345 or
              ``scan_out[31:0]``                1,346 flops a chain, 43,069 in all
32            ``scan_in[32]``,    ``ring_clk``  290 registers on ``ring_clk``
              ``scan_out[32]``
============  ==================  ============  ===================================

``scan_en`` is common to both domains. It switches every scan flop to
its scan input and holds every clock gate open. No chain crosses
between the clocks, and the chain flops have inverted outputs, so a
chain inverts at every flop. Shift runs at 200 MHz on both clocks, and
``scan_en`` must be low in functional use.

In the shift mode ``scan_en`` is an input of both domains, with the
shift budget of section 7 (2 ns, 40% of the 5 ns period) against the
mean arrival of each clock and a minimum delay of 0. The scan
controller must meet that budget against both clocks. A change of
``scan_en`` timed against one clock and taken by the other domain's
flops is bounded by one shift period, with no hold check, as for the
other crossings between the clocks. The enable reaches its slowest
flops through a buffer tree of 18 stages inside the block, and
``scan_en`` is timed at the shift period only, so the scan controller
changes it only while both clocks run at that period. The worst paths
from ``scan_en`` in the shift mode on the routed block are given below,
from ``make paths`` on the sign-off's extraction (runs r09 and s19).

===========  ==========  =================================================================================
Check        Slack       Endpoint
===========  ==========  =================================================================================
Setup at SS  +646.1 ps   ``g_hyp[4].g_used.u_bank.stage[8].u_stage.pipeline.b_q[58]`` (SE)
Hold at FF   +4.9 ps     ``g_hyp[4].g_used.u_lag.lag_q[23]`` (SE)
===========  ==========  =================================================================================

11. Placing two instances
=========================

Both instances are the same block, placed twice from the same views in
orientation R0, so that each one's AFE bus is on its west edge and its
demodulator bus on its east edge. They are best stacked north to
south, with both west edges facing the AFE interface blocks and both
east edges facing the demodulators. The instances share ``core_clk``
and ``ring_clk``, and each may have its own ``core_rst_n``. On the ring
they differ only in position, so the ring master addresses them by hop
count. With the two instances next to each other on the chain,
``ring_out`` of the first runs to ``ring_in`` of the second (section
7 gives the timing of that hop).

The outline is obstructed on every layer, so chip cells and wires stay
outside it. The block's rows end in their own boundary cells, and its
supply is joined only through the M9 straps. Other orientations were
not checked.

12. Lag memories
================

The lag memories are the kit's ``fakeregfile_128x64``, read from the
PDK for both the abstract and the timing view. The kit gives them no
layout, so they are empty cells in the GDS, and a typical timing view
only, which both models use. Every timing, power and IR drop figure that
rests on them is therefore an estimate, and the block times its paths
to and from them with a doubled derate of 10%.

13. Moving from release 2.1
===========================

Release 2.2 is a new layout, so it replaces every layer of the GDS of
release 2.1, base layers included, and the chip takes it with the new
abstract, timing models, netlist and parasitics. The outline, the pin
layers and the edge of each pin are as in 2.1. The positions of all
pins along their edges have changed except those of ``core_clk`` and
``scan_in`` (section 3), so the chip's routes to the pins are made
again. The block has no spare cells.

Software sees the register map of release 2.1. The case in which the
ports behave differently from release 2.1 is listed in the interface
description, section 1: a preamble whose chips fall between the
samples of the bank's stream now gets its decision. Each bank removes
the standard's pi/2 chip rotation, as in release 2.1, so a preamble
sent with it reaches the full peak metric, and ``dm_desc_time`` points
at the first sample of the channel estimation field. ``dm_data`` still
carries the chip rotation, which the demodulator removes (interface
description, section 4.1).
