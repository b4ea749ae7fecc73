.. ====================================================================
.. v01_views.rst
.. Hand-off views timed at a two-instance top
.. ====================================================================

=============================================
v01: hand-off views at a two-instance top
=============================================

1. Check
========

The modem carries two instances of ``golay_sync``, one for each receive
chain, and the chip times them from the hand-off views alone.
``scripts/check_views.tcl`` builds such a top from the abstract and one
corner's timing model, puts the specification's port budgets on its
ports and compares the worst slack of each port group with the routed
block's own figure. It also holds the ports of the block's netlist to
the abstract and to both models, and each abstract pin to the edge that
the plan gives it.

``make views-check`` runs four sessions of the layout tool in turn.
The block session of a corner reads the routed database with its
extracted parasitics and the functional constraints, with clocks
propagated, and writes the worst slack of each port group. The top
session of the same corner then reads only the technology LEF, the
abstract, that corner's model and the library of the input driver.
Setup is timed at SS and hold at FF.

The top netlist is written at run time into ``build/views/``. Its
connections are listed below.

=============================  ======================  ======================
Block ports                    ``u_rx0``               ``u_rx1``
=============================  ======================  ======================
``core_clk``, ``ring_clk``,    shared top ports of     the same
``core_rst_n``,                the same names
``ring_rst_n``, ``scan_en``
``afe_*``, ``dm_*``,           ``rx0_afe_*``,          ``rx1_afe_*``,
``scan_in``, ``scan_out``      ``rx0_dm_*``,           ``rx1_dm_*``,
                               ``rx0_scan_*``          ``rx1_scan_*``
``ring_in_*``                  top ``ring_in_*``       ``ring_hop_*`` wires
``ring_out_*``                 ``ring_hop_*`` wires    top ``ring_out_*``
=============================  ======================  ======================

The top has ``core_clk`` at 710 ps and ``ring_clk`` at 10 ns, asynchronous
to each other, with 21 ps of setup and 8 ps of hold uncertainty.
``scan_en`` is held at 0. Every input is driven by ``BUFx4_ASAP7_75t_R``
and every output carries 10 fF. The AFE inputs have 320 ps of input
delay, the demodulator outputs 285 ps of output delay and the ring ports
4 ns each way, all with a minimum of 0. The views, the budgets and the
tolerance can be replaced through environment variables.

2. What was run
===============

The check ran on the working tree of commit c019d0e, which had become
a2d073f by the last run. The views and the routed database were not
rebuilt in that time. The views are those of the routed
layout of run r06 in ``build/handoff/``, and their checksums equal those
in the hand-off manifest. The command was
``make views-check THREADS=4`` with ``-o`` on the four views and on
``build/flow/final.odb`` (section 8).

3. Reference of the budgets
===========================

The block counts each port budget from the mean clock arrival at its
registers, through the register nearest that mean
(``-reference_pin``). The models time every port against the clock
pin, with the block's clock tree inside the arcs. A first trial at the
top counted the budgets from the clock pin, and both corners failed
against the block's own figures, as shown below.

=====================  =======  =================  =================
Group                  Corner   Top, from the pin  Block
=====================  =======  =================  =================
``dm_`` outputs        SS       -108.7 ps          +127.7 ps
``afe_`` inputs        FF       -119.4 ps          +23.9 ps
``ring_in_`` inputs    FF       -31.5 ps           +18.4 ps
=====================  =======  =================  =================

The AFE, the demodulator and the ring neighbours are therefore clocked
at the top by virtual clocks (``core_outside`` and ``ring_outside``)
whose source latency is the earliest and the latest clock arrival
inside the instances. That arrival is the clock pin's arrival plus the
model's minimum or maximum clock tree delay, as a chip tree balanced to
the block would give it. The latencies found are listed below.

=============  ==================  ==================
Clock          SS, early / late    FF, early / late
=============  ==================  ==================
``core_clk``   240.6 / 279.3 ps    147.6 / 170.9 ps
``ring_clk``   91.2 / 101.6 ps     50.9 / 57.2 ps
=============  ==================  ==================

4. Results
==========

The worst slack of each port group is listed below. Both instances
give the same figures, so each top row stands for ``u_rx0`` and
``u_rx1`` alike. The ring input group is that of ``u_rx0`` and the
ring output group that of ``u_rx1``. The hop runs from ``u_rx0`` to
``u_rx1`` and has no block figure.

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Group                  SS top      SS block    Difference  FF top      FF block    Difference
=====================  ==========  ==========  ==========  ==========  ==========  ==========
``afe_`` inputs        +64.5       +67.5       -3.0        +28.1       +23.9       +4.3
``dm_`` outputs        +131.9      +127.7      +4.2        +45.3       +45.6       -0.2
``ring_in_`` inputs    +5,441.8    +5,439.6    +2.2        +19.5       +18.4       +1.1
``ring_out_`` outputs  +5,743.5    +5,734.9    +8.6        +60.5       +58.5       +2.0
Ring hop               +9,292.2    n/a         n/a         +88.7       n/a         n/a
=====================  ==========  ==========  ==========  ==========  ==========  ==========

Figures are in ps, setup at SS and hold at FF. Every group is met, and
the largest difference is 8.6 ps, so the tolerance is set to 10 ps.
At each corner the four block groups and the seven top groups pass.

5. Cause of the differences
===========================

The differences come from the clock reference. The top counts from the
model's earliest and latest clock tree delay, and the block from the
early and late arrival at its one reference register, with a
reconvergence credit on the clock path that this register shares with
the launching register. The models' clock-to-output arcs hold the same
credit, since each came within 3 ps of the block's path less its
credit. Those 3 ps are the models' tables read at the top's slower
clock edge.

Two of the paths are broken down below, at SS. Each term is its share of
the difference in slack, top less block, in ps. The top's driver of the
shared clock port, which carries both instances' clock pins, delays
launch and reference alike and cancels to 1 ps.

=======================================  ====================  ======================
Term                                     ``dm_desc_mode[0]``   ``ring_out_data[1]``
=======================================  ====================  ======================
Model's earliest tree delay, later       +8.0                  +6.1
than the block's reference register
Model arc against the block's path       -3.0                  +2.4
less its reconvergence credit
Clock drivers, reference against         -0.9                  +0.1
launch
Difference in slack                      +4.2                  +8.6
=======================================  ====================  ======================

A top with its own clock port and driver for each instance gave the
same picture (largest difference 9.7 ps at ``ring_out_``), so the shared
driver is not the cause. The input driver of the data ports sees the
same pin load at the top as in the block and adds no difference.

6. Derates in the models
========================

The models were written from constraints that keep the block's 5%
derates, and their arcs carry them. Without derates at the top, the
figures agree with the derated block, as section 4 shows. With the
block's derates also set at the top, the ``dm_`` outputs fell to
+106.7 ps at SS (20.9 ps under the block) and +34.3 ps at FF (11.3 ps
under), which counts the derate twice. The block without derates reads
+148.4 ps on the same group at SS. The check therefore sets no derate at
the top. The integration notes said at the time that the models carry
no on-chip variation derate and that the chip applies its own to their
arcs. That did not hold for these models, and the notes now say that
the arcs carry the block's derates and that the chip sets none on them.

7. Ports and pin edges
======================

The netlist declares 320 port bits. Each is a pin of the abstract and
of both models with the same direction, and neither view has a pin that
the netlist lacks. All 320 abstract pins lie on their planned edges,
81 west, 134 east, 36 north and 69 south, as section 14.3 of the
specification lists them.

8. Time and memory
==================

``make views-check`` took 19.4 s of wall time for the four sessions,
with a peak of 1.2 GB. It was first run with ``-o`` on its
prerequisites, because in this build tree ``build/flow/10_eco.odb`` was
a copy of ``9_detail.odb`` that kept its whole-second time, and so
stood older than its inputs. The repair stage now gives the copy the
time at which it is made. With that change the repair and final stages
were run again, and the final netlist, DEF, SPEF, abstract and both
models came out with the same checksums as before. A plain
``make views-check THREADS=8`` then rebuilt the hand-off views and ran
the check in 68 s, with the same figures as section 4. Where CI has just
built the views, the check adds about 20 s.

9. Checks seen to fail
======================

Damaged copies were made from the repository's root with the commands
below. The block figures of the good run were copied beside them.

.. code-block:: sh

   mkdir -p build/views/bad
   cp build/views/block_slow.txt build/views/block_fast.txt build/views/bad/
   sed '/^    pin("afe_data\[5\]") {/,/^    }$/{/^      timing() {/,/^      }$/d}' \
       build/handoff/golay_sync_ss.lib > build/views/bad/golay_sync_ss_no_arcs.lib
   sed '/^    pin("dm_desc_valid") {/,/^    }$/d' \
       build/handoff/golay_sync_ss.lib > build/views/bad/golay_sync_ss_no_pin.lib
   sed '/^  PIN afe_data\[0\]$/,/^  END afe_data\[0\]$/s/RECT  0 41.088 0.084 41.112/RECT  254.58 41.088 254.664 41.112/' \
       build/handoff/golay_sync.lef > build/views/bad/golay_sync_east.lef
   head -n 20000 build/handoff/golay_sync_ss.lib > build/views/bad/golay_sync_ss_cut.lib

Each top session was run as ``$(call CHECK_VIEWS,slow,top)`` runs it,
at SS unless noted, with ``VIEWS_DIR=build/views/bad`` and one more
variable set. Every one ended with exit code 1, and the failing lines
are listed below.

* ``VIEWS_LIB`` on the SS model without the arcs of ``afe_data[5]``::

     FAIL  rx0 afe_ inputs        setup: 1 of 81 ports unconstrained, first rx0_afe_data[5]
     FAIL  rx1 afe_ inputs        setup: 1 of 81 ports unconstrained, first rx1_afe_data[5]

* ``VIEWS_LIB`` on the SS model without the pin ``dm_desc_valid``::

     FAIL  SS model pins against the netlist: 1 absent (dm_desc_valid), 0 extra, 0 of other direction
     FAIL  rx0 dm_ outputs        setup: 1 of 134 ports unconstrained, first rx0_dm_desc_valid

* ``AFE_INPUT_PS=600``::

     FAIL  rx0 afe_ inputs        setup   -215.5 ps, block    +67.5 ps, difference -283.0 ps, at rx0_afe_valid

* ``RING_INPUT_PS=4050``, met but outside the tolerance::

     FAIL  rx0 ring_in_ inputs    setup  +5391.8 ps, block  +5439.6 ps, difference -47.8 ps, at ring_in_valid

* ``VIEWS_LEF`` on the abstract with ``afe_data[0]`` moved to the east
  edge::

     FAIL  abstract pins on their planned edges: 319 of 320, afe_data[0] on east, planned west

* ``VIEWS_LIB`` on the SS model cut at line 20,000: the layout tool
  stopped on the unclosed group while reading it.
* ``VIEWS_DIR`` on an empty folder, at FF, with no block figures::

     FAIL  build/views/bad/empty/block_fast.txt is readable

10. Not checked
===============

The scan ports and the resets are connected at the top but carry no
budget, so no path through them is timed there. The shift mode, the TT
corner, setup at FF and hold at SS are not timed. The instances are
not placed, so the top has no wire on the hop, the port nets or the
shared clock nets. The hop has no block figure and is held only to a
slack of 0 or more. The GDS, the SPEF and both constraint files of the
hand-off are not read. The abstract is checked for its pin names,
directions and edges only, not for pin layers, sizes or obstructions.
A bus bit whose pin group is taken out of a model is still declared by
its bus, so the pin comparison passes it and only the timing finds it
unconstrained.
