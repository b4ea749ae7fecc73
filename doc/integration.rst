.. ====================================================================
.. integration.rst
.. Chip integration notes for the synchronizer block
.. ====================================================================

===============================
golay_sync: integration notes
===============================

1. Design
=========

``golay_sync`` is delivered as a flat hard block on ASAP7 with eight
128x64 two-port lag memories inside. The modem carries two instances,
one for each receive chain. Each sits between its chain's AFE interface
block and the demodulator, and both hang on the chip's register ring.
The block has two clock domains, the core on ``core_clk`` and the ring
node on ``ring_clk``, which are asynchronous to each other. Port
behaviour and registers are specified in the document "golay_sync:
interface".

2. Clocks
=========

The clocks are listed below. No clock is divided inside the block, and
no phase relation between the two is needed, because all signals that
cross between them are synchronized inside.

=============  =====  ==================  ============  ====================
Clock          Edge   Functional period   Shift period  Relation
=============  =====  ==================  ============  ====================
``core_clk``   south  710 ps (1.408 GHz)  5 ns          asynchronous to ring
``ring_clk``   north  10 ns (100 MHz)     5 ns          asynchronous to core
=============  =====  ==================  ============  ====================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with
5% on-chip variation derates, a setup uncertainty of 21 ps and a hold
uncertainty of 8 ps. The jitter of the chip's clocks at the block's
pins must fit within these uncertainties.
The block builds its ``core_clk`` tree from the south pin through a
central trunk, so the chip delivers one clock net to that pin.

3. Resets
=========

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each
is sampled by a two-stage synchronizer in its domain, so assertion
and release both take effect at the second rising edge of the domain's
clock. A reset must last at least three cycles of its domain's clock
(2.13 ns for the core, 30 ns for the ring), with the clock running. A
shorter reset, or one that ends while its clock is stopped, may be
missed.

The two resets are independent, and either can be asserted alone at any
time. A core reset alone leaves the ring node and its registers
running, and the node reloads the core's configuration after it. A ring
reset alone returns the registers to their defaults and then stops the
core's search. The document "golay_sync: interface", section 9, gives
both cases.

After power-up the block is brought into use in the following order:

1. Start both clocks, with ``scan_en`` low.
2. Assert both resets for at least three cycles of their clocks, then
   release them.
3. Read ``STATUS`` until bit 7 (core ready) is 1 and bit 8 (reload in
   flight) is 0.
4. Write ``QUAL``, ``TRACK`` and the thresholds, then send an arm.

4. Register ring
================

The block contains one ring node, which forwards each 16-bit word with
one ``ring_clk`` cycle of latency. The ring is a daisy chain, so
``ring_out`` of each node drives ``ring_in`` of the next, and the ring
master closes the loop. A request names its target by hop count, the
number of nodes it still has to pass, and the node that receives it
with hop 0 executes it. An instance's address is therefore its position
on the chain counted from the master (0 to 7), and the two instances
need no strap pins. Any other node on the chain must decrease the hop
field of each packet it passes.

``ring_rst_n`` should be shared by all nodes of the ring, with the ring
idle from before its assertion until all nodes have left reset. A node
that is reset alone can forward a header without its data word, and
the nodes behind it then take the next header as data.

5. Port timing
==============

Port budgets are counted from the mean arrival of the domain's clock at
the block's port registers, not from the clock pin. All inputs are
driven by ``BUFx4_ASAP7_75t_R`` and all outputs carry 10 fF. The
minimum delays are 0, so an input may change from that mean arrival on,
and an output changes no earlier than it.

The budgets are listed below, with what is left for the path inside
the block after the setup uncertainty of 21 ps.

=============================  =====  =========  ================  ==========
Ports                          Clock  Direction  Budget            Block path
=============================  =====  =========  ================  ==========
``afe_*``                      core   input      320 ps            369 ps
``dm_*``                       core   output     285 ps            404 ps
``ring_in_*``                  ring   input      4 ns              5.98 ns
``ring_out_*``                 ring   output     4 ns              5.98 ns
``scan_*``, functional mode    both   both       40% of period
all ports, shift mode          both   both       2 ns (40%)
=============================  =====  =========  ================  ==========

The AFE budget is the largest share, because the AFE block lies across
a routing channel. The resets carry no budget against a clock, and the
chip only has to keep them free of glitches.

6. Pins and layers
==================

The pins stand on the block edge that faces their partner, as listed
below.

======  ======================================================================
Edge    Ports
======  ======================================================================
west    ``afe_valid``, ``afe_data``
east    ``dm_valid``, ``dm_data``, ``dm_desc_*``, ``dm_det``
north   ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
south   ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
======  ======================================================================

Pins are on M4 on the west and east edges and on M5 on the north and
south edges, and the LEF gives their positions. The lag memories stand
in one row along the south edge, and the south pins are kept clear of
it. The block routes signals up to M7 and uses M8 and M9 for its supply
mesh, so chip signals should not be routed across its outline.

7. Scan
=======

The block has full scan with clock gating, in 33 chains that are
stitched by location after placement. The chains are listed below.

============  ==================  ============  ===================================
Chains        Ports               Clock         Contents
============  ==================  ============  ===================================
0 to 31       ``scan_in[31:0]``,  ``core_clk``  registers on ``core_clk``
              ``scan_out[31:0]``
32            ``scan_in[32]``,    ``ring_clk``  registers on ``ring_clk``
              ``scan_out[32]``
============  ==================  ============  ===================================

``scan_en`` is common to both domains. It switches all scan flops to
their scan inputs and holds all clock gates open. No chain crosses
between the clocks. Shift runs at 200 MHz on both clocks, and
``scan_en`` must be low in functional use.

8. Supply
=========

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``, which
top a mesh on M8 and M9 over the whole outline. The chip grid connects
to all of them. The block's limit on static IR drop is 3% of the supply
on each rail, with each lag memory taken at 3 mW (full rate) and the
M9 straps held at the supply over their whole length. Drops at
the two levels add, so the chip grid's drop up to the M9 straps
must come out of what is left of the modem's total budget after the
block's 3%.

9. Two instances
================

Both instances are the same block, placed twice from the same views.
Each has an AFE bus on the west edge and a demodulator bus on the east
edge, both for its receive chain. They may share ``core_clk`` and ``ring_clk``, and each
can have a separate ``core_rst_n``. On the ring they differ only in
position, so the ring master addresses them by hop count. With the two
instances next to each other on the chain, ``ring_out`` of the first
runs along the north edges to ``ring_in`` of the second.

10. Hand-off views
==================

The views are built by ``make handoff`` from the final routed database
and its extracted parasitics, and are written into ``build/handoff/``.
Each timing model is written in a session of its own with only the
libraries of its corner loaded, and the abstract and the constraints
come from the SS session. The views are listed below.

========================  ==============================  ==============  ===================================
File                      Content                         Corner          Left out
========================  ==============================  ==============  ===================================
``golay_sync.gds``        layout of the routed block      all             layout of the lag memories, which
                                                                          are empty cells, since the kit has
                                                                          no layout for its register file
``golay_sync.lef``        abstract: outline of            all             routing inside the block, since
                          254.664 x 160.650 um, signal                    every layer from M1 to M9 is
                          pins on M4 and M5, ``VDD`` and                  obstructed over the whole outline
                          ``VSS`` pins on the M9 straps
``golay_sync_ss.lib``     timing model of the             SS, 0.63 V,     on-chip variation derates, input
                          functional mode                 100 C           driving cells, scan shift mode
``golay_sync_ff.lib``     timing model of the             FF, 0.77 V,     as for SS
                          functional mode                 0 C
``golay_sync.v``          routed netlist with scan        all             tap and filler cells
                          chains and clock trees
``golay_sync.spef``       extracted parasitics of the     both            none
                          routed netlist
``golay_sync_func.sdc``   constraints of the functional   both            none
                          mode as the block was closed
``golay_sync_shift.sdc``  constraints of the scan shift   both            none
                          mode, as the block's own
========================  ==============================  ==============  ===================================

The timing models time every port against the block's clock pins, with
the block's clock tree inside the arcs. They carry no on-chip variation
derate, so the chip applies its own derates to their arcs as it does to
any cell. They contain no driving cell at the inputs either, so that
the chip's own driver is not counted twice. ``scan_en`` has no arcs,
because it is held at 0 in the functional mode.

The constraints are written out with the clock trees propagated and
with each port budget tied to the register nearest the mean clock
arrival (``-reference_pin``), as the block was closed. Those
registers are chosen from the SS clock arrivals. The constraints keep
the ``BUFx4_ASAP7_75t_R`` input driver and the 10 fF output load of
section 5. The constraints of the scan shift mode are the block's own
file, with port budgets at the mean clock arrival.

The lag memories have a typical timing view only, which both models
use. Every figure that rests on a path through them is therefore an
estimate, and the block itself times those paths with a doubled
derate of 10%. The netlist instantiates the kit's ``fakeregfile_128x64``,
whose abstract and timing views are read from the PDK.
