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
       parasitics (r04), 18.5 ps on the extracted routed database
       (r06 layout, script corrected as in E12), against 60 ps. Sign-off ``clocks`` on the routed block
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
       compare every output word and the descriptor time.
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

2. Findings on ECO 1
====================

Sections 2 to 4 hold the findings on the ECO releases 1.1 to 1.3. The
specification sections, make targets and sign-off configurations that
they name are those of commit 880381f, which builds those releases.

The change request for ECO 1 (the ``PEAK`` register, release 1.1) was
read by reviewers who had no part in it. E1 to E3 were raised on the
request itself and are fixed in it. E4 to E10 come from a review of the
change, in which the requirements, the interface description and the
change were worked through case by case, with simulations of the
status crossing under random resets. E11 and E12 come from the review
of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A ``STATUS`` read shows selection 1 (H6, quad), a status transfer
       lands, and the next ``PEAK`` read returns selection 2's metric
       (H4). Both reads meet the staleness rule, yet the pair mixes two
       selections, and the SNR estimate is about 6 dB off.
     - high
     - ``PEAK[15:13]`` carries its own selection's winner, and software
       reads ``STATUS`` first and matches the pair by the winner
       (interface 7.7).
     - Bench pairs of ``STATUS`` and ``PEAK`` reads with a selection
       between them, checked against the model's selections.
   * - E2
     - Goals on nets rerouted and cells moved, set from the count of
       changed nets (about 100), fail because detailed routing also moves
       neighbouring wires and clock trunks, and the trunk moves can eat
       the 7.95 ps hold margin.
     - high
     - Goals from a trial ECO on a copy of the 1.0 database and the
       reason for each figure. The router's fallback is scripted, hold
       is repaired on the extracted result, and the skew of the trees
       is timed again (specification 19).
     - Run e01 and the ECO sign-off's ``frozen``, ``goals``, ``slack``
       and ``clocks`` checks; the skew script on the ECO block.
   * - E3
     - ``[frozen]`` started from the layout tool's own database, which
       the sign-off does not read, cannot run and so fails, and the 1.0
       DEF could be overwritten by the ECO build.
     - high
     - Start from a copy of the 1.0 final DEF with its checksum, made
       before the ECO stage.
     - The ECO sign-off's ``frozen`` check.
   * - E4
     - The bench of release 1.0 ran on the patched RTL: a read of 0x04
       expects status 2 and gets 0, and nothing reads ``PEAK``.
     - high
     - Bench patch in ``eco/``: 0x04 known and read-only, ``PEAK``
       checked against the model, the cases of E1, E6 and E8.
     - The ECO bench, all twelve runs (``make eco1-bench``).
   * - E5
     - The interface description never said what ``PEAK[12:0]`` holds in
       terms a reader can compute, nor its width, so the workload's H6
       metric could not be predicted from it, and 0x0000 after a reset
       looked like an H0 selection with a metric of 0.
     - medium
     - ``ma`` defined with the hitting lane and the tracker's accepted
       peak, widths of 10, 11 and 12 bits by bank length, and
       ``STATUS[1:0]`` named to tell the reset value apart (interface
       7.7).
     - Bench checks of ``PEAK`` against the model's metric of each
       selection.
   * - E6
     - After a core reset, a transfer in flight at the reset can still
       land, so ``PEAK`` changes once more before the hold ends. The
       description said it kept the value from before the reset
       (457 of 1,412 random core resets in the review's simulation).
     - low
     - Interface 7.7 and section 8 say that it can still change once.
     - Bench run ``core_reset`` and ``status_hold`` with a selection
       before the reset. ``status_hold`` also pins the core reset at
       twelve phases 5 ns apart over one 6-cycle period of the status
       handshake and reads ``STATUS`` and ``PEAK`` at the last ring edge
       of the hold, so some of its transfers land during the reset.
   * - E7
     - Read ``PEAK`` (H3), a transfer with a new H3 selection lands, read
       ``STATUS`` (H3): the winners agree, but ``PEAK`` holds the older
       metric, against the matching rule.
     - low
     - The rule names the order, ``STATUS`` first, and what agreeing
       winners mean in the other order (interface 7.7).
     - Bench read pairs around repeated selections (``arm_race``).
   * - E8
     - A selection in the cycle in which a status transfer starts was
       covered by neither 7.7 nor section 8.
     - low
     - Such a selection goes with the next transfer (interface 7.7 and
       section 8).
     - Review simulation of selections one cycle before, in and after a
       transfer start.
   * - E9
     - New flops join the chain of the nearest flop without regard to
       length, so six core chains grew to 1,341 to 1,371 flops and the
       polarity at three ``scan_out`` ports changed, while the
       integration notes still gave 1,338 or 1,339.
     - low
     - Integration notes (section 10) give the 1.1 lengths and point to
       the chain report, and the shift simulation reads the lengths from
       the chains traced after the ECO.
     - Shift simulation of the ECO block through all 33 chains.
   * - E10
     - A register whose logic changes without reaching an added flop
       (such as the header status of a read of 0x04 alone) would not be
       marked changed by the cone comparison. Here it was carried only
       because the same register also reads ``core_peak``.
     - low
     - None in the script, since resynthesis restructures logic far from
       the change and a gate-level comparison would mark most of the
       block. The routed ECO netlist is proved equal to the patched RTL.
     - ``equiv`` of the ECO sign-off and ``make eco1-equiv``.
   * - E11
     - The integration notes gave the core tree's insertion delay as
       253.8 ps at SS, the sign-off's mean arrival with the driving cell
       of the constraints, while the chip drives the pin itself.
     - medium
     - The notes give the insertion delay from the models, with no
       driving cell and no derate, and account for the 253.8 ps step by
       step (integration notes, section 4).
     - ``make insertion`` on both releases.
   * - E12
     - The skew script extracted the routed block in its own session and
       never read the result back, so clock wires counted as nothing and
       it reported 31.9 ps of skew at 171.9 to 203.8 ps.
     - medium
     - The script reads the stage's SPEF back, which gives 18.5 ps at
       264.7 to 283.1 ps on both releases.
     - Skew script on the routed block of each release.

3. Findings on ECO 2
====================

The change request for ECO 2 (spare cells, release 1.2) was read by
reviewers who had no part in it. F1 to F4 were raised on the request
itself and are fixed in it. H1 comes from the review of release 1.1.
G1 onwards come from a review of the change, in which the requirements,
the spare plan (specification, section 20) and the change were worked
through case by case on the trial database. J1 onwards come from a second
review, of the revised change, by another reviewer, on the e03
database.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Stitching a spare flop into a chain rewires the scan input of the
       1.1 flop after it. ``frozen`` keeps ``logic``, which compares a
       scan flop's whole data function with its scan input, so every
       insertion point fails, and a ``spare_*`` exception does not match
       the 1.1 flop's name. One insertion a cluster would give 60 to 150
       of them.
     - high
     - The spare flops go in as 16 segments, so 16 flops of 1.1 are
       rewired. The ECO stage lists them in a file, and the
       configuration names each one with the reason.
     - ``frozen`` of the ECO 2 sign-off.
   * - F2
     - Exceptions for tie cells, spare gates and hop buffers match
       nothing that ``frozen`` reports (registers, outputs and tree
       sinks), and an exception that matches no change fails the check.
     - medium
     - The exceptions are ``spare_*`` (the spare flops as new registers
       and sinks) and the 16 rewired flops. The ``cells_added`` goal
       bounds the rest.
     - ``frozen`` and ``goals`` of the ECO 2 sign-off.
   * - F3
     - The ECO 1 steps that ECO 2 repeats took about 9 minutes in s09,
       which puts CI near 38 minutes, and a bench run for ECO 2 would
       repeat the ECO 1 bench exactly.
     - medium
     - CI runs ``--only lock,design`` for ECO 2 and the ECO 1 bench once.
       The shift simulations of 1.0 and 1.1 and the views of every
       release with their check moved to ``make signoff``.
     - The CI time in the ECO 2 record.
   * - F4
     - On a square grid of 25 um pitch a register at the centre of a
       square is 25 um from each cluster before legalization, and more
       near the edges of a grid that is not centred, so a reach of 25 um
       fails on its own grid.
     - medium
     - A reach of 30 um at a pitch of 25.0 by 26.1 um, with the grid
       centred on the core. Pitch, count and reach are derived in the
       specification (section 20.2).
     - ``make eco2-reach``.
   * - H1
     - The README's picture was 1.9 MB, where a small one is asked for.
     - low
     - The README shows a 176 KB picture of release 1.2 with the
       clusters marked. The full-size pictures of 1.0 left ``runs/``.
     - ``make picture-release``.
   * - G1
     - Each scan segment's first spare flop loads the output net of the
       1.1 flop ahead of its insertion point, adding 11 to 14 um of wire
       to a functional net. On the flow's extraction setup at SS fell on
       paths from those flops, for example ``sum_pending_q`` 103.7 to
       67.7 ps and derotator ``sample_q[12]`` 21.6 to 11.3 ps.
     - medium
     - Closed. A segment goes in ahead of a 1.1 flop whose scan input
       net carries scan alone (behind a scan hop's hold buffer), so its
       wire loads no functional path; a shared net is taken only where
       its driver has 100 ps of slack (specification, section 20.5). In
       trial e03 15 segments use scan-only nets and the ring segment a
       shared net with over 100 ps.
     - ``make eco2-endpoints``: no 1.1 register under 30 ps of setup
       loses more than 2 ps (largest loss 1.95 ps, e03); on the e02
       database it fails with a loss of 10.3 ps.
   * - G2
     - Up to four spare flops a leaf moved the clock of 1,871 flops of
       1.1 by up to +4.3 ps at SS and +2.6 ps at FF. The sign-off's
       worst setup path (14.3 to 13.3 ps) and worst hold path (5.5 to
       4.6 ps) both lie on leaves with three spares.
     - medium
     - Closed. One spare flop a leaf, and only on a leaf whose sinks
       launch paths with 30 ps of setup and take paths, scan hops
       included, with 10 ps of hold (section 20.5). A spare still moves
       its own leaf by up to 3.8 ps at SS, so clock arrivals are listed
       and not barred; the slacks are the bar.
     - ``make eco2-endpoints``: the worst 1.1 slack at SS stays 7.46
       ps and at FF goes from 6.75 to 6.81 ps (e03); sign-off slacks in
       run s11.
   * - G3
     - The ``arbiter`` cluster, at the centre of the 1,280 arbiter
       registers, is the nearest cluster of none of them (median 57.4
       um away), and ``config`` is the nearest of 18 of its 149
       registers and stands 7.9 um from ``ring``.
     - medium
     - Closed. Each unit cluster stands at a group of its unit's
       control registers (words of at most eight bits), at least 10 um
       from every other cluster, with the three groups as large as can
       be (section 20.2). The arbiter cluster's median distance to its
       60 control registers fell from 48.2 to 11.8 um.
     - ``make eco2-reach``, which now lists each unit's control
       registers by distance to their own cluster (e03: nearest for 34
       of 60, 7 of 22 and 23 of 36).
   * - G4
     - A one-term fix on ``winner[0]`` of the arbiter, routed with the
       nearest AND2 at 15.7 um, takes setup at SS from +12.0 to -27.9
       ps. The worked fix lies where slack is 117 ps or more, so it is
       no evidence for the arbiter, where fixes are expected.
     - medium
     - Closed as a limit of the plan, stated. The specification (section
       20.7) carries three routed arbiter cases: ``winner[0]`` still
       fails with the arbiter cluster 5.4 um away (+12.1 to -17.9 ps),
       ``commit_q`` (+38.8 ps) and ``state[0]`` (+76.1 ps) close. It
       states the cost of a one-gate fix at a register (27 to 34 ps
       routed) and lists the five control registers with under 35 ps,
       all in the winner select, that a spare gate can't serve there.
     - ``make spare-arbiter-case`` (e03).
   * - J1
     - The register timing check judged only the data pins and outputs
       of 1.1 registers, so it passed while six spare-to-spare scan
       hops stood under the 1.1 worst hold at sign-off (4.36 to 4.94
       ps against 5.56 ps), and it never saw a port (``scan_in[30]``
       20.4 to 8.7 ps of hold).
     - medium
     - Closed. The check now judges scan inputs and ports, and bounds
       the worst slack of each kind over the whole block, spares
       included, at 2 ps under 1.1 (commit 82428b9). On e03 it passes
       with the worst hold at FF 6.75 to 5.34 ps.
     - ``make eco2-endpoints``; it fails on a 1.2 report with one spare
       hop at 3.0 ps. The release run of 1.2 ran the earlier version.
   * - J2
     - Hold repair takes the new hops to 5 ps, under the 6.75 ps of the
       1.1 worst, so a spare hop sets the block's hold (+4.4 ps at
       sign-off against +5.5 ps for 1.1). The worst hop joins spares on
       leaves of different branches, 26 ps apart.
     - low
     - Open, accepted for 1.2: the loss is 1.1 ps, within the 2 ps of
       the plan (section 20.5). A repair margin of 8 ps on the new hops
       (about 13 more buffers, not run) is left to a later ECO.
     - Run s11 and ``make eco2-endpoints``.
   * - J3
     - Eighteen of the arbiter's 60 control registers lie 43 to 178 um
       from its cluster, eleven in a second group with ``run_q``. A new
       state bit clearing ``run_q`` failed at -78.2 ps with all spares
       from the arbiter cluster and broke 3.3 ns of total slack with all
       from the cluster beside ``run_q``; it closed at +37.9 ps with the
       flop at its inputs and the gate at ``run_q``.
     - medium
     - Closed in the specification (sections 20.2, 20.5 and 20.7): the
       second group is described, and the rule for choosing the spares
       of a multi-cell fix is stated. The arbiter case script now
       reports the block's slack (after its three edits -17.9 ps at
       ``winner[0]`` alone); it does not carry this fourth case.
     - Routed cases of the review, kept outside the project.
   * - J4
     - The 10 um spacing of the unit clusters is tested at the intended
       points; after legalization ``ring`` stands 8.0 um from ``r4c6``.
     - low
     - Open, stated in section 20.2. A later change of the stage
       should test the spacing on the legalized centres.
     - None yet.
   * - J5
     - The rule "control register = word of at most eight bits" leaves
       out ``loss_count_q``, ``track_left_q`` and the trackers'
       ``since`` counters, and takes in 12 synchronizer stages.
     - low
     - Open, stated in section 20.2. The left-out counters lie 4.6 to
       27.7 um from the arbiter cluster, so the placement barely
       changes; a named list of control registers would replace the
       rule.
     - ``make eco2-reach`` by unit.
   * - J6
     - One AO21 can't make a spare flop with an enable: it can set the
       bit but never clear it, and the flop has QN only.
     - low
     - Closed in the specification (sections 20.3 and 20.5), with the
       gate budget of a loadable state bit.
     - Review case with a flop, an AO32 and two inverters (+37.9 ps).
   * - J7
     - Section 20.7 said that hold only gains in a one-gate fix, while
       its arbiter cases lose 17.5 to 43.1 ps of hold.
     - low
     - Closed: the text gives the hold loss and the margin left (at
       least 36.8 ps).
     - ``make spare-arbiter-case``.
   * - J8
     - Three of the 15 core_clk segment heads hang on inverters, not
       hold buffers, one of them fed from ``scan_in[30]``, whose hold
       fell by 11.7 ps.
     - low
     - Closed: the text says so, and the check of J1 now judges ports.
     - ``make eco2-endpoints``.

4. Findings on ECO 3
====================

The change request for ECO 3 (loss timeout and refusal flag, release
1.3) was read before any work, and K1 to K5 were raised on the request
itself and are fixed in it. L1 to L5 come from a review of the change,
in which the requirements, the interface and specification changes and
the change (RTL patch, spare map, routing scripts, netlists of 1.2 and
1.3) were worked through case by case on trial e04. L6 onwards were
found while the change was made, by its own checks and by the bench
work.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A ``make signoff`` that signs off only the new level and checks
       the others by checksum gives no verdict for three of the four
       levels, and a DEF checksum does not cover the merged GDS that the
       decks judge.
     - high
     - ``make signoff`` signs off all four levels with the own scripts
       on each and also checks the 1.0 to 1.2 checksums; the shorter
       target is ``make signoff-newest`` and is never the release run.
     - Release run s14, which signed off all four levels (its steps in
       two parts, L11).
   * - K2
     - ECO 1's cone search marks every register that the new loss bit
       reaches (534 in ``make eco3-cones``), so no spare map of "the
       cells that differ" can be written.
     - high
     - Each change is stated at the 1.2 nets (specification, sections
       21.3 and 21.4), and the cone search only confirms one added
       register per change.
     - ``equiv`` and ``rtl`` of ``golay_sync_eco3``; ``make
       eco3-cones``.
   * - K3
     - A four-state reset run on the RTL can't see the taken spare
       flops, which have no reset pin and exist only in the routed
       netlist.
     - medium
     - The four-state run is made on the 1.3 final netlist with the cell
       models, and checks every spare flop known after reset.
     - ``make eco3-reset-x-netlist``.
   * - K4
     - A selection in the first cycle after a core reset can't happen,
       since the arbiter waits in IDLE for an arm and an arm waits for
       the reload.
     - medium
     - Reset in mid-count, reload, arm at the earliest cycle, and the
       next loss exactly 2,048 cycles after its selection; the
       first-cycle access is a ``STATUS`` read.
     - ``core_reset`` and ``lost`` bench runs.
   * - K5
     - The bench already has the twelve runs that the sign-off allows,
       so a new run fails ``design``.
     - medium
     - The new checks go into the existing runs.
     - ``design`` and ``bench`` of ``golay_sync_eco3``.
   * - L1
     - Four rerouted nets ran 24 nm beside the core clock trunk
       ``clknet_3_5__f_core_clk`` on M4, where its non-default rule asks
       48 nm (trunk capacitance +6% on the flow's extraction), because
       the scratch session made the clock wires plain special shapes.
     - medium
     - The scratch session widens the held wires of every net with a
       non-default rule by the rule's extra spacing, and the final stage
       measures the spacing and fails under it (12 close calls on e04,
       0 on e05).
     - Final stage of ``make eco3``.
   * - L2
     - A wrong copy whose selection does not clear ``loss_half_q``
       passed all 12 bench runs: in every directed selection the
       selecting peak is the winner's own, whose accepted peak clears
       the count anyway. Selecting H4, waiting 1,800 cycles, stopping and
       selecting H6 shows a loss after 1,024 cycles on that copy.
     - medium
     - The case is added to the ``lost`` run, and the copy to the wrong
       copies.
     - ``lost`` bench run; ``make eco3-wrong``.
   * - L3
     - The slack of the unchanged 1.2 paths through the rerouted nets
       was not reported (the loss compare into the OR4 goes from +43.8
       to +32.1 ps), nor the scan hops of the taken flops, and the
       table of section 21.5 did not match the final stage's report.
     - low
     - ``make eco3-endpoints`` lists the worst slack through every
       routed net in 1.2 and 1.3, and section 21.5 gives the e05
       figures with both scan hops of each taken flop.
     - ``make eco3-endpoints``.
   * - L4
     - The net given the role ``loss_term`` is the decoded stop command,
       one of the OR4's inputs; the map still works, since the OR4's
       inputs are all ORed, but the name and the check were wrong.
     - low
     - Role renamed ``stop_command`` and checked against
       ``command_q[1]``.
     - ``flow/eco3_map.tcl``.
   * - L5
     - Interface section 1 still described release 1.1.
     - low
     - It names release 1.3 and its changes.
     - Reading.
   * - L6
     - The first map of the loss bit cleared it from ``_126895_``, which
       holds no winner peak but not the selection, so a bit set before
       a loss would have survived the next selection. The routed
       equivalence gave no answer on that layout, nor on the corrected
       one until the two taken flops carried their registers' names in
       its netlist copy.
     - high
     - The flop takes the counter's own step and hold terms, which
       carry every clear. The ``equiv`` check of ``golay_sync_eco3``
       passes on the map.
     - ``equiv`` of ``golay_sync_eco3``; L2's bench case.
   * - L7
     - The first map of the refusal flag took the ring cluster's gates
       and nets beside it (the read data term, the ring reset, a tie
       net) that run up to M7, so routing them again changed V4 to M7;
       ``frozen`` failed on those layers.
     - medium
     - The gates come from ``r5c6`` and read only nets on M4 or below,
       and the map stage refuses a changed net with wiring above M4.
     - ``frozen`` with its ``layers``; ``make eco3-masks``.
   * - L8
     - At power-on the core's configuration receiver samples the ring
       node's request while the ring registers are still unknown, if the
       core reset ends before the ring reset reaches ``A+1``; the
       four-state run on the routed netlist showed unknown control
       outputs from that order. It is so in every release.
     - medium
     - Interface section 3.1 states the power-on order; the netlist run
       starts the core clock after three ring edges.
     - ``make eco3-reset-x-netlist``.
   * - L9
     - A missing reset of ``loss_half_q`` is invisible at the ports,
       since a selection clears it before it is read; that wrong copy
       passes every bench run.
     - low
     - The four-state RTL reset run checks ``loss_half_q`` and
       ``refused_q`` known after reset, and the wrong-copy script runs
       it on a copy that passes the bench.
     - ``make eco3-reset-x``; ``make eco3-wrong``.
   * - L10
     - A decision in the loss cycle also asserts the arbiter's internal
       loss term, which clears the trackers and aborts the estimators in
       that cycle, as in every release. The bench found no effect at the
       ports: the state goes to TRACK, which clears the trackers one
       cycle later anyway, and the frequency word is kept.
     - low
     - None; listed.
     - ``fullscale`` bench run (decision in the loss cycle).
   * - L11
     - ``make signoff`` did not build the resynthesized 1.3 netlist, which
       the ECO 3 configuration names as ``files.synth``, before the ECO 3
       sign-off: the stage does not read it, and the only step that built
       it was the equivalence script, after the sign-off. Run s13 and the
       CI runs had it from earlier steps. In the release run the ECO 3
       sign-off could not run ``size`` and ``equiv``.
     - medium
     - ``make eco3`` builds that netlist too (commit 098d278); the rest
       of the list then ran in the same clone and passed.
     - Release run s14.

5. Findings on release 2.0
==========================

The change of release 2.0 (banks matched to the sequences as sent,
``dm_det`` after a commit, the status after a ring reset, and
``scan_en`` in the shift mode) was reviewed by a reviewer who had no
part in it, with the requirements, the specification, the interface
description, the RTL and constraints of the change and benches of its
own. The review found no fault in the sequence order of any bank
length, in ``dm_det`` around a decision, stop or arm, in 7,200 ring
and core reset orders around a status transfer, or in the timing of
``scan_en``. V1 to V6 below are what it raised.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The two-channel bench still drove its length-256 blocks in the
       order of the recursion, so on the mended banks it found no flag,
       no descriptor and ``PEAK`` 0x0000 in all three phases, and CI
       would fail.
     - medium
     - The bench sends the sequences time-reversed, as the standard
       does, and gains the checks of the three defects.
     - ``tests/channels2``, phases 0 to 5.
   * - V2
     - The standard sends the short training field with each chip
       rotated by pi/2. The banks remove no rotation, and it can't be
       removed ahead of the block, because the shift is a quarter of a
       chip rate that differs between hypotheses. On a rotated block a
       bank peaks at 64 of 128, in two peaks 8 samples either side of
       the block's end, so the descriptor time is off by 8 samples.
     - high
     - Release 2.1 removes the rotation in every bank ahead of the
       saturation (specification, section 6.2). Section 6 below lists
       the review of that change.
     - ``thresh_max`` bench run on every hypothesis, two-channel bench.
   * - V3
     - The interface description gave no edge by which the first
       current status arrives after a ring reset.
     - medium
     - Interface 7.6 gives ``R+9``, which both benches measured in
       every reset and now check exactly.
     - ``ring_reset`` bench run, two-channel phase 4.
   * - V4
     - The length-256 and length-512 sequences rest on the recursion
       alone. Only the first chips of Ga128 are typed in from the
       standard, and the model and both benches build the longer
       sequences the same way, so no check is independent of it. If
       IEEE 802.11ay sends other sequences on bonded channels, H4 to H6
       never detect.
     - medium
     - None: no copy of IEEE 802.11ay was at hand. Specification 6.1
       says that the longer sequences were not checked against it.
     - None.
   * - V5
     - The ``scan_en`` figures cited runs without a record, and hold was
       given at SS only.
     - low
     - The run records and the integration notes (section 10) give
       the worst setup at SS and hold at FF from ``make paths``.
     - ``make paths``; sign-off ``slack`` in the shift mode.
   * - V6
     - Figures of the release run were missing from the documents.
     - low
     - Filled from runs r07 and s15 and the release run.
     - Release run.

6. Findings on release 2.1
==========================

The removal of the chip rotation was reviewed by a reviewer who had no
part in it, with the requirements, the specification, the interface
description, the RTL, the model and benches of its own. The review
worked the first version of the change, which negated the 3-bit values
by one's complement after the saturation. It found no fault in the turn
of any lane at either setting of ``CHANNELS``, in the word count against
the model's sample index (4,000 cycles of a unit bench with valid
patterns, commits and a reset, 0 mismatches), in the inversion test, in
the estimators or in the timing of the first broadcast. W1 to W5 below
are what it raised. W6 and W7 were found while the testbench was
brought to the rotated preambles.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With the one's complement a zero sample turned into -1 on every
       negated value, so a zero input (or ``afe_valid`` low) gave
       metrics of up to 8, 32 and 48 on the three lengths, where
       release 2.0 gave 0. A threshold below those flagged on silence.
     - medium
     - The turn is exact and made ahead of the saturation, so a zero
       stays zero. That costs 84 um2 of cells over release 2.0, and the
       starting utilization rises to 66.57% in the locked outline
       (``signoff/pending``).
     - Model self-test (silence gives zero correlations), bench runs
       ``thresh_zero`` and ``status_hold``.
   * - W2
     - The claim that a rotated block correlates as an unrotated one
       held only for samples on the chips. Through the splitter, with
       the chip boundary between stream samples and at low amplitude,
       the peaks differ.
     - low
     - Specification 6.2 gives the range that the model measures
       through the splitter.
     - Model self-test, H0 and H4 at three amplitudes and every chip
       timing.
   * - W3
     - An unrotated block reaches about a third of the peak metric, not
       the half that the documents said.
     - low
     - Specification 6.2 and the interface description (sections 1 and
       4.1) say a third to a half, and the model's bound is 0.45.
     - Model self-test.
   * - W4
     - The README, row V2 and the release naming of the specification
       still described release 2.0.
     - low
     - Brought up to date with release 2.1.
     - Documents.
   * - W5
     - The interface description gave the demodulator no phase
       reference for the rotation that ``dm_data`` keeps.
     - low
     - Interface 4.1 gives the factor ``j^(i - dm_desc_time)`` of output
       sample ``i``.
     - None: no bench run checks the turn of ``dm_data``.
   * - W6
     - On the C and P streams the splitter's filters leave part of a
       peak on the neighbouring sample, which the removal turns by a
       quarter against the peak. The tracker accepts a periodic peak
       one sample off the period, and the inversion test
       ``Re(v * conj(value_h)) < 0`` then judged two values of different
       sample phase. In the ``lost`` case both H2 packets inverted one
       or two blocks before the -Ga block, and in ``fullscale`` the H1
       packet. With band-limited chips half a chip off the samples the
       -Ga block was missed as well, and the preamble got no decision:
       10 of 48 such preambles on H0 to H5 in the model's self-test.
     - high
     - The test is made on ``Re(v * conj(value_h) * j^(d - N))`` for a
       periodic peak at distance ``d`` (specification, section 9.4).
       The arbiter registers the short products of both parts of the
       product and ``d - N`` in the cycle of the peak, and takes the
       sign of the chosen part in the next cycle, so every stated cycle
       is kept. The products add 172 um2 of cells, and the starting
       utilization rises to 67.03% (run r09, ``signoff/pending``).
     - Model self-test (section "Sign inversion across a sample"),
       bench run ``thresh_max`` and the two-channel bench with the
       chips half a chip off the samples; in ``lost`` and
       ``fullscale`` every packet now inverts at its -Ga block.
   * - W7
     - The fourth packet of the ``lost`` case (H2) was built to leave
       the inversion to a small product at the -Ga block. With the
       rotation its -Ga block peaks one sample off the period, and the
       turned product there is -0.86 of the magnitudes, so that packet
       no longer tests what it was built for. The fifth packet (H0)
       still does (-0.08).
     - low
     - None yet: the case stays as generated and its aim is listed here.
     - None.

7. Findings on release 2.2
==========================

The quarter turn in the sign inversion test (W6) was reviewed by a
reviewer who had no part in it, with the requirements, the
specification, the interface description, the RTL and the model. A unit
bench of the review, kept outside the project, compared the arbiter RTL
with the model's arbiter over 240 runs of 100,000 cycles at both
settings of ``CHANNELS``. They held 4,485 decisions and 6,378
inversions, with turned products of both signs and of exactly zero at
``d = N - 1``, ``N`` and ``N + 1`` and values at full scale, and gave
no mismatch. The sign of the turn was derived from section 6.2 and
measured through the splitter's arithmetic, where the angle between a
split peak's two samples is -73 to -108 degrees on H0 to H5. T1 to T5
below are what it raised.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - H6 at amplitude 100, chips a quarter of a chip off the samples,
       ``THRESH_6`` at 0x200, about a quarter of the peak metric of
       about 2,070. The sample one ahead of a peak that is split across
       two words lies on the pulse's negative side lobe and reaches 530.
       The tracker accepts it at ``d = N - 1`` instead of the peak in
       the next word, and its value is about ``-0.25j`` times the peak,
       so the turned product inverts in the third Ga block. The -Ga block
       is then missed, and the decision falls on the -Gb block only
       because no Gb hit comes earlier. In the review's counts 13 of 192
       such H6 preambles inverted early at thresholds of a quarter of
       the peak, against 25 with the test of release 2.1. H0 to H5
       showed none down to about 26% of the peak. The S stream at
       ``CHANNELS`` = 2 was not simulated.
     - medium
     - None in release 2.2, which changes no tracking rule. The
       integration notes ask for ``THRESH_6``, and ``THRESH_2`` at
       ``CHANNELS`` = 2, of at least a third of the expected peak metric.
     - Model self-test: H6 at a third to a half of its peak, one
       inversion and one decision at every chip timing. No test at lower
       thresholds.
   * - T2
     - Synthesized alone, the arbiter's decision path into ``commit_q``
       went from +17 to -2 ps of setup slack at SS, and ``inverted_q``
       to -7 ps.
     - low
     - None needed: in the routed block the paths through the product
       registers keep +13.0 ps, and the block signs off (runs r09 and
       s19).
     - Sign-off ``slack``.
   * - T3
     - The model arms at the end of the track in a cycle in which a stop
       arrives, where the interface description (section 8) and the RTL
       give IDLE.
     - low
     - None in release 2.2, whose change is limited to the inversion
       test. No case of the bench meets that cycle.
     - None.
   * - T4
     - H6 at ``THRESH_6`` of 0x200 and amplitude 80, chips on the
       samples: the decision can fall on a Gb side lobe 35 words after
       the -Ga peak, with the descriptor time 337 samples off. Release
       2.1 does the same.
     - low
     - The integration notes ask for the thresholds of T1, which lie
       above those side lobes. The generated cases set H6 above its
       early Gb hits.
     - Cases of the bench (thresholds chosen above the side lobes).
   * - T5
     - The interface description and the specification said that a Gb
       hit in the cycle of the inversion does not decide, which with the
       sign taken in the next cycle reads as that next cycle, where a Gb
       hit does decide.
     - low
     - Both now say that a Gb hit in the word of the inverting peak does
       not decide and one in the winner's next word does.
     - Review's unit bench (a Gb hit in the word after the peak).
