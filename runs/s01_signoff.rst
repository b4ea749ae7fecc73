.. ====================================================================
.. s01_signoff.rst
.. First whole sign-off run of the routed block
.. ====================================================================

================================
s01: whole sign-off, routed
================================

1. What ran
===========

``signoff run signoff/golay_sync.toml -j 4`` (sign-off 1.6d) on the
routed block of run r06, built by ``make gds`` from commit b31fbc9
(flow of commit baa80ef, RTL of commit 367c17b). The run took
111 minutes. It judged both modes, ``func`` and ``shift``, at the SS,
TT and FF corners on the extracted final DEF.

The block is signed off flat: it holds no hardened partition, so the
timing below is the flat timing of the whole block (the ``levels``
check has nothing to judge).

2. Verdict
==========

The verdict was SIGNOFF FAIL, on the ``record`` check alone: the
project had no row of main figures in ``runs/signoff.csv`` yet. Every
other check passed or had nothing to judge::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  macros       7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    N/A   rebuilt, frozen, antenna, levels, faults
    ERROR record       runs/signoff.csv has no row for golay_sync
    SIGNOFF FAIL golay_sync (not signed off): 28 passed; failed: record

The run that records the figures is ``s02_signoff.rst``.

3. Excerpts
===========

Worst slack of each mode and corner (ns)::

    setup/func/SS   0.014278  u_splitter...u_unit_0.i_d2_q[0] to ...i_high_q[7]
    hold/func/SS    0.017563  scan_in[24] to ...tap[14].stored_q[15]/SI
    setup/func/TT   0.15912   afe_valid to u_sample_in.afe_q[73]
    hold/func/TT    0.013451  ...u_estimator.products_q[7] to products_q[41]/SI
    setup/func/FF   0.20651   afe_valid to u_sample_in.afe_q[78]
    hold/func/FF    0.00795   u_arbiter.mask_q to ...u_tracker.value[24]/SI
    setup/shift/SS  0.42861   u_ring_node.cfg_data[79] to u_core_config.thresh[60]
    hold/shift/FF   0.00795   u_arbiter.mask_q to ...u_tracker.value[24]/SI
    min_period      0.553     lag memory rclk, every mode and corner

Clocks, electrical and parasitics::

    slew/func/TT                  33.693 ps (at most 60), 0 of 43109 pins over
    port_skew/func/SS/core_clk    8.65 ps (at most 35.5), 0 of 275 port registers over
    port_skew/func/SS/ring_clk    1.13 ps (at most 500)
    slew/func/SS (data)           worst 0.2354 ns (at most 0.32), 0 pins over
    capacitance/func/FF           worst 12.12 fF (at most 23.04), 0 pins over
    parasitics                    0 of 143567 loaded nets without parasitics, each corner

Power and IR drop::

    power/total   156.8 mW on the run test=workload, mode func, corner TT
    activity      counted from 15344.2 to 17168.9 ns of the run's 17510
    drop/VDD      1.7501 % (at most 3), 12.3 mV at the low H6 lag memory
    drop/VSS      1.7106 % (at most 3), 12 mV at the low H6 lag memory
    note          static, with ideal supplies: each rail over its 23 pin
                  shapes on M9

The power window is the part of the ``workload`` run in quad mode, in
which all seven banks, the estimators and the derotator run at once;
the testbench prints it as ``power_from_ns`` and ``power_to_ns``. The
lag memories count 3 mW each, as the specification's limits state.

Layout::

    routing   0 of 144384 signal nets open, 0 violations, 0 shorts,
              0 nets above M7, 0 supply nets above M9
    drc       the deck's 258 rules ran on 89 of the die's 442 windows;
              86745 markers lie in 13 rules that stock blocks break too
              and are not judged; 0 judged violations
    lvs       0 shorts, 0 of 144386 nets open, 322 port labels; no
              devices extracted (the kit has no LVS deck)
    placement 0 unplaced, legal, taps at most 12.42 um apart (30)

Function::

    coverage  lines 99.835 % (1211 of 1213), branches 99.389 % (651 of 655)
    mutants   26 of 30 caught over all modules (85% bar),
              20 of 20 in control logic (70% bar)
    gatesim   11 bench runs on the synthesized and the final netlist,
              each from four start states
    equiv     43109 registers, 151 outputs and 1168 macro inputs proved
              equal to the synthesized netlist, with scan_en = 0
    rtl       as equiv, against the RTL; 1813 of 130648 compare points
              rest on 20,000 random cycles and are not proved
    goals     bench_out_gsps 7.0423 (at least 7.04),
              bench_detect_latency_cycles 22 (at most 36)

4. Left open by this run
========================

* The four surviving mutants are those listed in ``m01_mutants.rst``;
  no test catches them yet.
* 1,813 compare points of the ``rtl`` check, in the bank metrics, rest
  on random simulation, not on a proof. The ``equiv`` check proves the
  final netlist against the synthesized netlist in full.
* The DRC deck ran on a draw of 89 of 442 windows, not the whole die.
* The lag memories are black boxes with LEF pins only: their power,
  drop and timing are the estimates that their Liberty and the limits
  give.
