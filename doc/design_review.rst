.. ====================================================================
.. design_review.rst
.. Review findings of the synchronizer plan
.. ====================================================================

=========================
golay_sync: design review
=========================

1. Findings
===========

The plan was read against the requirements by reviewers who had no part
in it, working concrete cases through it. Each finding below has its
failing case, its severity, the fix now in the specification, and the
test or run that covers it. R1 to R11 come from the first review of the
plan. S1 to S3 come from a second reading of the plan and the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the longest delay (64) at the 3-bit input, the length-128
       correlator gives the Ga peak of 128 but only about 29 on a Gb
       input, because that output becomes a convolution.
     - high
     - Every correlator applies its stages in the order of its delay
       vector, the first delay at the input (specification 6.3).
     - Model self-test (``model/test_model.py``) of every length against
       direct correlation with Ga and Gb, and against the reversed order.
       Bench runs ``workload`` and ``gaps``, whose descriptor timing rests
       on the Gb peak of every hypothesis.
   * - R2
     - Bank H0 opens its gate on C strobes only, so a commit set between
       strobes clears the bank up to three cycles late, and a reset
       without strobes never reaches gated registers.
     - high
     - Every register that a clear or reset reaches is clocked in every
       cycle. Delay lines are held, not cleared, and bank clock-gate
       enables are commit endpoints (specification 6.5).
     - Four-state reset simulation (``tests/reset_x``), the broadcast
       check (``scripts/check_broadcasts.tcl``, r03, and on the routed
       block in r06), and the sign-off's ``gatesim``: every bench
       run on the synthesized and the final netlist, each from three
       random start states and from all ones (s03).
   * - R3
     - If pipelines advance only on valid words, a 15-cycle gap after a
       block's last sample moves the H0 flag from 22 to 37 cycles.
     - high
     - The time base never stops. Invalid words enter as zeros
       (specification 2.3 and 4).
     - Bench run ``gaps`` (latency 22 cycles, as without gaps).
   * - R4
     - If the slow-rate correlator registers step on C strobes, five of
       them take 20 cycles and the latency reaches 37 to 43.
     - high
     - Only delay lines and filter taps advance on strobes. Pipeline
       registers move every cycle with a valid bit.
     - The figure ``bench_detect_latency_cycles`` over all seven
       hypotheses: 22 cycles in the ``workload`` run.
   * - R5
     - Clearing all 17,000 bank registers and 8-bit estimator products
       exceed the cell budget.
     - high
     - The commit holds delay lines through their clock gates and clears
       only pipeline, metric and event registers. Estimator products use
       4-bit samples.
     - Trial synthesis, counted by unit in run r01. The banks still
       came to 70,137 cells and the block to 119,061, so the planned
       82,000 cells is replaced by the measured size by unit in the
       specification (14.1): 124,819 placed (r05) and 132,899 routed
       (r06). ``CHANNELS`` stays 4, and the whole sign-off passes at
       that size (s03).
   * - R6
     - A core reset alone leaves the core on defaults while the register
       file reads back programmed values, and ring writes made during it
       are lost or hang a handshake.
     - high
     - The register file is the one owner. A core-ready flag, refused
       requests while it is low, and a reload when it rises
       (specification 10.4 to 10.6).
     - Bench runs ``core_reset`` (ring writes around a core reset) and
       ``ring_reset`` (a ring reset between a header and its data word).
   * - R7
     - With a two-stage synchronizer, ``afe_q`` still takes words at the
       two edges after ``core_rst_n`` falls, and an access in the first
       cycle after its rise is lost.
     - medium
     - Port behaviour is stated in edges of the synchronized reset, with
       a minimum reset of three cycles and a running clock
       (specification 2.2).
     - Bench runs ``core_reset`` and ``ring_reset``, each with an access
       in the first cycle after the synchronized release.
   * - R8
     - At ``CHANNELS`` = 2 the block has no quad mode and delivers at
       most 3.52 Gsps, so the output goal of 7.04 cannot pass.
     - medium
     - The goals are those of ``CHANNELS`` = 4, and are derived again
       before any sign-off at 2 (specification 13).
     - Synthesis at ``CHANNELS`` = 2 (run r02, 55,071 cells) and the
       two-channel test ``tests/channels2``. The block is built and
       signed off at 4 (s03), so the goals of 4 stand unchanged.
   * - R9
     - A 12 um channel between the west core edge and the westmost macro
       leaves rows of about 10 um without taps for about 280 hold
       buffers.
     - medium
     - A channel that ends at a core edge is at least 16 um wide, one
       between pairs at least 24 um.
     - Floorplan check (``scripts/check_floorplan.tcl``, west channel
       18 um) and the tap rule of the early sign-off run (r03).
   * - R10
     - An own trunk with unbalanced gated branches gave 84 ps of skew,
       and the stock tree 270 to 330 ps at a similar size.
     - medium
     - Planned: clock gates at equal depth at the trunk taps, ungated
       branches behind an always-enabled gate, gates cloned per leaf
       cluster, and a skew bound. Built: one tree over the whole
       network, gated and ungated branches alike, with a skew bound of
       35 ps. The 34 clock gates of the RTL stay single, where the RTL
       places them, and the macros' clock pins hang on the register
       tree (specification 16). Not built: the equal-depth trunk
       gates, the always-enabled gates and the cloned gates. Separate
       gated roots were left 273 ps apart, cloned gates stopped the
       equivalence proof (run r04), and the layout flow's timer passes
       no clock edge through a gate whose enable is held at 1, so the
       registers behind an always-enabled gate would go untimed in
       every repair step.
     - Skew check ``scripts/check_skew.tcl``: 16.1 ps with placement
       parasitics (r04), 31.9 ps on the extracted routed database
       (r06), against 60 ps. Sign-off ``clocks`` on the routed block
       (s03): clock slew 33.7 ps at TT against 60 ps, and port-register
       clock skew 8.7 ps at SS against 35.5 ps. The planned gate
       structure was not built, and the routed skew, slew and port skew
       above are what cover the finding.
   * - R11
     - The plan gave 50 entries between read and write addresses, but S
       and P are 25 or 26 entries apart around the ring.
     - low
     - The specification states 25 (specification 7).
     - Assertion in ``lag_memory`` that the read and write entries of a
       macro never meet.
   * - S1
     - The channel estimation field starts about 110 cycles before its
       Gb flag, and nothing buffers it, so a derotator that starts at the
       decision never sends the field's start that the descriptor points
       to.
     - high
     - The winner and frequency word are chosen when its Ga peaks
       qualify, and the derotated output starts then. The banks keep
       running, and the commit and descriptor follow at the Gb peak
       (specification 9.2 to 9.4).
     - Bench runs ``workload``, ``gaps``, ``fullscale`` and ``lost``, which
       compare every output word and the descriptor time, which points
       into the words already sent.
   * - S2
     - A core reset of three core cycles (2.13 ns) is missed by
       ``ring_clk`` in about four cases of five, so the node never
       reloads the core's copy.
     - high
     - ``core_up`` stays low until the node acknowledges that it has seen
       it low, and the node reloads on its rise (specification 10.5).
     - Bench run ``core_reset``, with a core reset of exactly three
       cycles.
   * - S3
     - At ``CHANNELS`` = 2 the free-running strobes can sit on the
       opposite phase to the AFE's words, so every word is dropped.
     - high
     - At ``CHANNELS`` = 2 a valid word is held until the next strobe
       (specification 4 and 13).
     - ``tests/channels2``, with the AFE words on even and on odd ticks
       and a decoy word before each.
