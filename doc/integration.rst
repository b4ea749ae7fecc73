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

2. Hand-off views
=================

The views of the newest release, 1.3, are built by ``make handoff``
from the final routed database of ECO 3 and its extracted parasitics,
into ``build/handoff/``. Those of releases 1.2, 1.1 and 1.0 are built
by ``make handoff-1.2``, ``make handoff-1.1`` and ``make handoff-1.0``
into folders of the same names. The file ``MANIFEST``
in each folder names the release, the commit that the views were built
from and the checksum of each view. The views of release 1.0 were
built from commit 04bd491 in the release run s05, on a clean clone.
Releases 1.1 to 1.3 keep the pins, the outline and the abstract of 1.0,
so their LEF is the same file. The views are listed below with the step that
writes each one.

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
not counted twice. The arcs carry the block's 5% on-chip variation
derates (10% on paths through the lag memories), so the chip must set
no derate of its own on the block's cells. ``scan_en`` has no arcs,
because it is held at 0 in the functional mode.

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
west    ``afe_valid``           M4     1      y 37.260
west    ``afe_data``            M4     80     y 39.276 to 55.884
east    ``dm_data``             M4     80     y 4.908 to 46.668
east    ``dm_valid``            M4     1      y 19.404
east    ``dm_desc_valid``       M4     1      y 14.412
east    ``dm_desc_freq``        M4     24     y 9.228 to 20.748
east    ``dm_desc_mode``        M4     2      y 40.908 to 42.060
east    ``dm_desc_hyp``         M4     3      y 43.500 to 61.644
east    ``dm_desc_time``        M4     16     y 32.364 to 73.644
east    ``dm_det``              M4     7      y 109.548 to 120.684
north   ``ring_clk``            M5     1      x 166.380
north   ``ring_rst_n``          M5     1      x 163.020
north   ``ring_in_valid``       M5     1      x 163.308
north   ``ring_in_data``        M5     16     x 163.404 to 166.092
north   ``ring_out_valid``      M5     1      x 166.284
north   ``ring_out_data``       M5     16     x 163.116 to 166.188
south   ``core_clk``            M5     1      x 140.940
south   ``core_rst_n``          M5     1      x 102.924
south   ``scan_en``             M5     1      x 120.108
south   ``scan_in``             M5     33     x 0.780 to 253.836
south   ``scan_out``            M5     33     x 101.484 to 164.268
======  ======================  =====  =====  ==================

The east bus groups interleave within the ranges given. The lag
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
the timing models, taken over every register and lag memory clock pin.
The mean is taken over the registers alone, of the midpoint between
early and late arrival. The figures were measured on the release 1.1
database with ``scripts/report_insertion.tcl``. There is no TT model, so
the TT rows are measured only.

=============  ======  ==========  ==========  ==========
Clock          Corner  Earliest    Latest      Mean
=============  ======  ==========  ==========  ==========
``core_clk``   SS      237.3 ps    272.5 ps    253.0 ps
``core_clk``   TT      180.7 ps    206.5 ps    192.0 ps
``core_clk``   FF      148.1 ps    169.5 ps    157.5 ps
``ring_clk``   SS      66.8 ps     74.5 ps     70.9 ps
``ring_clk``   TT      51.8 ps     57.6 ps     54.6 ps
``ring_clk``   FF      42.7 ps     47.5 ps     44.9 ps
=============  ======  ==========  ==========  ==========

The chip's tree must clock its own registers that talk to the block's
ports at the pin's arrival plus the mean, at each corner. A tool that
balances to the midpoint of the models' two figures lands within 2 ps
of it. The models of release 1.0 (run s05) carry earliest and latest
figures within 0.6 ps of these, and the ``ring_clk`` mean of release
1.1 is up to 0.8 ps later for its 13 added registers.

The clock tree tables carry no derate, unlike the timing arcs of
section 2. Earliest and latest differ by the spread of the arrivals and
by the libraries' range of pin capacitance. The figures grow by 1 to
3 ps for each 10 ps of slew at the pin between 20 and 80 ps, and the
models hold the range from 0 to 320 ps. An edge of 40 ps is assumed,
close to the slowest edge that the block's tree gives a register
(35 ps at FF to 58 ps at SS).

The sign-off's figure of release 1.0 (run s05, ``clocks`` check),
253.8 ps for ``core_clk`` at SS, is the mean over all 42,836 registers
with the ``BUFx4_ASAP7_75t_R`` driving cell of the constraints on the
clock pin, the derates and the sign-off extraction. Measured on the
release 1.0 database from an edge of 0 ps, the mean of 241.9 ps grows
by 9.5 ps with the driving cell, 0.4 ps with the derates and 2.0 ps
with the sign-off extraction, which gives 253.8 ps. The same steps take
``ring_clk`` from 60.0 ps to the sign-off's 79.0 ps, the driving cell
alone adding 20.4 ps. At SS the 275 port registers of ``core_clk`` lie
within 8.7 ps of the sign-off mean, and the 143 of ``ring_clk`` within
1.1 ps (run s05).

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

Release 1.1 adds the read-only register ``PEAK`` at 0x04, which gives
the metric of the winner's peak at the last selection for link
adaptation. Its rules are in the interface description, section 7.7.
Software reads ``STATUS`` first and then ``PEAK``, and reads both again
when their winner fields differ. Nothing else at the ports changed.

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
them (``make views-check``, runs v01 and s05). The top reads only the
technology LEF, the block's abstract and one corner's model, each corner in a
session of its own, with the budgets above on its ports and the ring
running from one instance into the other. The AFE, the demodulator and
the ring neighbours are clocked there at the pin's arrival plus the
model's own clock tree delay, which is how a chip tree balanced to the
block clocks them. The worst slack of each port group is listed below,
against the routed block's own figure. Every port of the netlist is a
pin of the abstract and of both models, on the edge of section 3.

======================  ==========  ==========  ==========  ==========
Group                   Setup, SS   Block       Hold, FF    Block
======================  ==========  ==========  ==========  ==========
``afe_*`` inputs        +64.5 ps    +67.5 ps    +28.1 ps    +23.9 ps
``dm_*`` outputs        +131.9 ps   +127.7 ps   +45.3 ps    +45.6 ps
``ring_in_*`` inputs    +5.44 ns    +5.44 ns    +19.5 ps    +18.4 ps
``ring_out_*`` outputs  +5.74 ns    +5.73 ns    +60.5 ps    +58.5 ps
ring hop, rx0 to rx1    +9.29 ns                +88.7 ps
======================  ==========  ==========  ==========  ==========

The top and the block differ by 8.6 ps at most. The top counts from the
model's earliest and latest clock tree delay and the block from its one
reference register, and the check allows 10 ps.

8. Supply and IR drop
=====================

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``, 23
straps each, 1.6 um wide and 10.8 um apart, which top a mesh on M8 and
M9 over the whole outline. The chip grid connects to every strap over
its length. The specification limits the static IR drop to 3% of the
supply on each rail, with each lag memory taken at 3 mW. The block's
own drop, fed at its M9 straps, is given below (sign-off run s05, at
the power of section 9).

======  ===========  ===========  ====================================
Rail    Block drop   Limit        Left to the chip level
======  ===========  ===========  ====================================
VDD     1.75%        3%           1.25%
VSS     1.71%        3%           1.29%
======  ===========  ===========  ====================================

The drops of the two levels add, so the chip's drop from its bumps to
the block's M9 straps must stay within the share in the last column for
the sum to stay within 3%. The worst point of both rails lies at the
western lag memory of H6, near the south-west corner.

9. Power
========

The power of one instance at TT, over the quad-mode window of the
``workload`` bench run (15,344 to 17,169 ns, all seven banks, the
estimators and the derotator active), is given below (sign-off run
s05).

===========================  ===========
Part                         Power
===========================  ===========
Total                        156.8 mW
Lag memories (8)             85.8 mW
Sequential cells             40.4 mW
Combinational cells          17.2 mW
Clock trees                  13.4 mW
Leakage (within the above)   1.2 mW
===========================  ===========

The activity comes from a simulation without cell delays, so glitch
power is left out. The lag memory figure is what their typical Liberty
view and the 3 mW per macro of the limits give, and is an estimate.

10. Scan
========

The block has full scan with clock gating, in 33 chains that are
stitched by location after placement. The chains of release 1.1 are
listed below. ECO 1 put each of its 125 new flops into the chain of its
domain ahead of the nearest flop, so six core chains grew by 2 to 33
flops and the ring chain by 13. ``build/eco1/flow/scan_chains.rpt``
gives each chain's length, and a chain of odd length returns the
shifted bit inverted. In release 1.0 the core chains held 1,338 or
1,339 flops and the ring chain 273.

============  ==================  ============  ===================================
Chains        Ports               Clock         Contents
============  ==================  ============  ===================================
0 to 31       ``scan_in[31:0]``,  ``core_clk``  registers on ``core_clk``, 1,338 to
              ``scan_out[31:0]``                1,371 flops a chain, 42,948 in all
32            ``scan_in[32]``,    ``ring_clk``  286 registers on ``ring_clk``
              ``scan_out[32]``
============  ==================  ============  ===================================

``scan_en`` is common to both domains. It switches every scan flop to
its scan input and holds every clock gate open. No chain crosses
between the clocks, and the chain flops have inverted outputs, so a
chain inverts at every flop. Shift runs at 200 MHz on both clocks, and
``scan_en`` must be low in functional use.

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

13. Metal fix of release 1.3
============================

Release 1.3 is a metal-only change of release 1.2: it rewires spare
cells placed in 1.2 and routes 34 nets again. A chip that carries the
1.2 base layers takes release 1.3 with the mask layers below, from the
comparison of the two merged GDS files (``make eco3-masks``, trial e05
and release run s14).
Every cell, every layer below M1 and V4 to M9 are unchanged.

=======  ========  ============  ========================
Layer    GDS       XOR, um2      Shapes added / removed
=======  ========  ============  ========================
M1       19/0      0.054         74 / 63
V1       21/0      0.044         74 / 63
M2       20/0      1.110         423 / 442
V2       25/0      0.111         167 / 177
M3       30/0      4.329         769 / 406
V3       35/0      0.149         294 / 50
M4       40/0      3.807         468 / 84
=======  ========  ============  ========================

The ports, the pins, the abstract and the timing arcs of the views keep
their form. Two changes reach the register map, and software that
drives the ring sees them: ``STATUS[9]`` reads 1 when the node refused
a request since the last ``STATUS`` read, so a burst of writes can be
checked with one read after it, and a winner is kept for 2,048 core
cycles without an accepted peak, where 1.2 kept it for 1,024
(interface description, sections 6 and 7.4).
