.. ====================================================================
.. e04_eco3_trial.rst
.. Trials e04 and e05, the metal fix of ECO 3
.. ====================================================================

=====================================
Trials e04 and e05: ECO 3 metal fix
=====================================

The ECO 3 stage (``make eco3``) maps the loss timeout and the refusal
flag onto the spares of the routed 1.2 database and routes the changed
nets in metal with every other wire held (specification, section 21).
Trial e04 is the first complete layout, and e05 the same map after the
review of the change (review table, L1 to L5). Both ran on this
machine at 6 or 8 threads from the 1.2 database of run e03 (final DEF
md5 ``180ef619``). The e05 final DEF is ``70b2f2fd``, its netlist
``ee6a5a38``, the same netlist as e04.

1. Maps that did not stand
==========================

Three maps came before e04.

* The first made the loss bit's clear from ``_126895_``, the counter's
  "no winner peak" term. The counter's hold term outside SELECTED
  carries the selection separately (``net6244``), so that bit would have
  survived a selection after a loss. It was found by reading the
  counter's terms after the routed equivalence gave no answer, and the
  map now takes the counter's own step and hold terms (review table,
  L6).
* The second took all the flag's gates from the ``ring`` cluster. Its
  NAND2 could not be routed on M2 (three end-of-line violations at the
  cell's B and Y pins with any pin order), and with an OAI22 in its
  place ``frozen`` failed on V4 to M7: four nets that the map touched
  (the read data term, the ring reset, the read-word term and one tie
  net) had run up to M7 in 1.2, and routing them again removed that
  metal.

      fail layer/V4: 4 changes: eco1_n1165_Y (VIA45 gone from 168.108 143.484), ...
      fail layer/M7: 3 changes: eco1_n1165_Y (VIA67 gone from 168.272 136.208), ...

  The third map, e04's, takes the flag's gates from ``r5c6`` beside the
  node's header and output logic, reads only nets on M4 or below (a
  local copy of the ring reset, the D net of ``ring_out_valid`` for a
  valid word, the flop QNs of ``read_hit`` and ``data_next``), and joins
  the output register's data term at its last gate. The map stage now
  stops on a changed net with wiring above M4 (review table, L7).

2. Trial e04
============

The stage took 15 spares and routed 34 nets on M2 to M4 in the scratch
session, with no router violation on them. ``frozen`` passed 17 of 17
with V4 to M9 held, and the mask list gave M1 to M4 and V1 to V3. The
review of the change then showed that four routed nets ran 24 nm beside
the core clock trunk ``clknet_3_5__f_core_clk`` on M4, where its
non-default rule asks 48 nm: the scratch session had made the clock
wires plain special shapes, which keep only the default spacing. The
new spacing check of the final stage, run on the e04 database, fails:

    eco3: clknet_3_5__f_core_clk on M4 19 nm from a routed wire, 48 nm required
    eco3: 638 clock wire shapes on the fix's layers checked, 12 closer than their rule

3. Trial e05
============

The scratch session now widens the held wires of every net with a
non-default rule by the rule's extra spacing. The router reports the
widened shapes' clashes with other held shapes too (481 on e05), which
are not written back, so the stage counts only violations on the routed
nets, none. The spacing check finds 0 close calls.

The figures below are from e05 on the flow's extraction, beside 1.2
(run e03), with the stage's own reports and ``make eco3-*`` checks.

================================  ==============  ==============
Figure                            1.2 (e03)       1.3 (e05)
================================  ==============  ==============
Cells added, removed, resized,    1,290, 0, 0, 0  0, 0, 0, 0
moved
Nets routed again                 648             34
Spares taken                      0               15
Masks changed                     all             M1 to M4, V1 to V3,
                                                  9.6 um2 XOR
Setup at SS, block worst          +7.46 ps        +7.35 ps
Hold at FF, block worst           +5.34 ps        +5.34 ps
Fix paths, core clock             n/a             >= +91.6 ps setup,
                                                  >= +26.4 ps hold
Loss compare into the OR4         +43.8 ps        +32.1 ps
Skew, core domain                 18.5 ps         18.5 ps
Final utilization                 70.07%          70.07%
SLVT share                        8.1%            8.1%
Broadcasts, ``afe_q`` and         +54.6 ps,       +54.6 ps,
``commit_q``                      +117.1 ps       +117.1 ps
Spare reach, largest              25.4 um         37.5 um (no bar)
Clock wires closer than rule      n/a             0 (12 in e04)
================================  ==============  ==============

The register timing check against 1.2 passes at both corners: no 1.2
register with under 30 ps of setup or 10 ps of hold loses more than
1.0 ps, and no register's clock moves more than 0.26 ps. The spare
reach after the fix is reported without a bar: the ``arbiter`` and
``r5c6`` clusters lack the kinds that the fix took, and the ``ring``
cluster one flop, so 100 registers near the ring node are over 30 um
from a complete cluster.

The sign-off's ``equiv`` proved the e04 netlist against the
resynthesized 1.3 netlist (6 of 6 items, 158 s), and the routed
equivalence (``make eco3-equiv``) proved it against the 1.3 RTL in
95 s once the two taken flops carried their registers' names in its
netlist copy; without that it gave no answer after 17 minutes, with
1,062 registers unpaired. A random comparison of the next-state
functions of the 1,715 registers of the arbiter, the configuration and
the ring node, with the two flops paired to their registers, found no
difference in 4,096 vectors, and a swapped pairing gave both flops as
different. The e05 netlist is the e04 netlist.

``make eco3-reset-x-netlist`` passes on e05 (the whole routed netlist,
every spare flop known after reset, 10 s), ``make eco3-reset-x`` on the
1.3 RTL with the two new registers checked, ``make eco3-scan-sim``
through all 33 chains, ``make eco3-floorplan`` 45 of 45 once the
spliced database got its routing layer range back, ``make eco3-cones``
(two added registers), and ``make eco3-masks-fail`` (the 1.1 and 1.2
pair fails on 6,117 removed and 2,518 added cells).

4. Not run here
===============

The whole sign-off of ``golay_sync_eco3`` is run s13. The wrong RTL
copies of the bench ran in groups while the bench was written, and
then all in one pass of ``make eco3-wrong`` on the final bench (about
65 minutes at four threads): each of the fifteen copies and the 1.1
bench on the 1.3 RTL fails. The copy without a reset of
``loss_half_q`` passes every bench run, since a selection clears the bit
before it is read, and the four-state reset run catches it:

    CAUGHT top_bit_kept_by_reset: the bench passes, the four-state reset run fails: ERROR at 90.000 ns ...
    CAUGHT eco1_bench: 1 of 12 runs fail, run/test=lost: BENCH FAIL lost: output word 1116 at case tick 3681 ...
    0 wrong copies passed, 0 could not run
