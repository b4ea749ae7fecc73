.. ====================================================================
.. m03_status_phases.rst
.. Status transfer cut by a core reset
.. ====================================================================

==========================================
m03: status transfer cut by a core reset
==========================================

1. Fault
========

A copy of ``rtl/`` with the load enable of the status register in
``core_config`` inverted (line 153, ``if (!(stat_start))``) passed
every run of the bench. Such a register loads the core's state, winner,
mode and metric in every core cycle except the one in which a status
transfer starts, so the node captures the core as it is at the load,
two ring edges after its first sampling edge, and not as it was at the
start (interface description, section 7.7).

The difference shows only when the core changes between the start and
the load. A core reset does: a transfer whose request the node sampled
before the reset still lands, and with the fault it carries the reset
value. The single core reset of ``status_hold`` and that of
``peak_hold`` each fell where no transfer was between its start and its
load, so both runs passed.

2. Test
=======

After a core reset the core starts a status transfer at core edge
``R+48`` and then one every 6 ring cycles, locked to the ring edges
that synchronize its request. ``status_hold`` now repeats twelve
trials. Each one arms with every threshold and ``QUAL`` at 0, waits
for the selection of H6 (``STATUS`` 0x00DA, ``PEAK`` 0xC000), and pins
the core reset low for 64 core cycles, ``k * 5`` ns after the first
ring edge that samples a request of the previous reset's transfers,
moved on by whole periods. It then reads ``STATUS`` and ``PEAK`` with
the ``PEAK`` data word at the last ring edge no later than 3 ring
cycles after core edge ``R+48``, where both must show the core from
before the reset (interface description, section 7.6).

3. Results
==========

Bench built with Verilator from the working tree of 14e057a, run
``status_hold`` with the failure limit raised to 20:

==========================  ==================================  ==========
RTL                         Trials that fail                    Verdict
==========================  ==================================  ==========
``rtl/``                    none of 12                          PASS
fault copy                  4 of 12, pinned 0 to 15 ns after    FAIL
                            the sampling edge
==========================  ==================================  ==========

The fault copy then fails ``peak_hold`` too, whose reset now falls in
the window. Its first message:

.. code-block:: text

   BENCH FAIL status_hold: STATUS 0180 and PEAK 0000 within 3 ring cycles of core edge R + 48, core reset pinned 0 ps after a ring edge that samples a status request, before the reset STATUS 00da and PEAK c000 (core cycle 3099, tick 110, ring cycle 220)

The sign-off's bench (``--only lock,design,bench``, sign-off command
1.6d) on a copy of the working tree with the fault passed 15 of 16
runs and failed ``status_hold`` with the message above. On ``rtl/``
(``make function``, working tree of 14e057a) the bench passed 16 of 16,
coverage 99.8% of lines and 99.6% of branches, and mutants 28 of 30
and 20 of 20, with 16 and 28 surviving as before.

4. Limits
=========

The trials cover one period only while the handshake keeps its
6-ring-cycle period at 1.408 GHz against 100 MHz. The fault shows in
about 18 ns of each 60 ns period, so four trials catch it. The
two-channel bench does not repeat the trials, since ``core_config`` is
the same at both settings of ``CHANNELS``.
