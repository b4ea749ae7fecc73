.. ====================================================================
.. s07_eco1_trial_signoff.rst
.. First whole sign-off of the ECO 1 configuration
.. ====================================================================

==========================================
s07: first sign-off of ECO 1 (trial layout)
==========================================

1. What ran
===========

``signoff run signoff/golay_sync_eco1.toml -j 6 --record`` in the working
tree at commit 24e8252, on the layout of the trial e01 as it stood then
(before the name fix of its fourth round), with the release 1.0 bench,
since the bench patch was not yet in ``eco/``. It ran for 65 minutes and
ended SIGNOFF FAIL, which was expected for the bench. It was run to find
what the ECO layout breaks before the bench was ready.

2. Verdict
==========

::

    PASS  structure, design, grid, equiv, placement, crossings, electrical,
          lvs, corners, macros, rtl, exceptions, constrained, clocks, sdc,
          gatesim, routing, drc, goals
    FAIL  bench        ring_access: read of unknown address 04 gave status 0
    FAIL  frozen       86 added sinks and 3 exceptions that matched nothing
    FAIL  parasitics   427 of 144878 loaded nets have no or partial parasitics
    FAIL  slack        hold/func/FF: -0.004456 ns, ...ga_metric[22]$_SDFF_PP0_/QN to
                       ...tap[6].stored_q[11]$_DFF_P_/SI; 15 of 86931 endpoints miss
    ERROR power, ir    instance g_hyp\[6\]...ga_metric\[35\]$_SDFF_PP0_:SI not found

3. Causes and fixes
===================

1. The 1.0 bench fails on the patched RTL, as it should: 0x04 is now a
   known address. The bench patch of ``eco/`` came next.
2. The ECO created its new flops with plain brackets in their names,
   while the database keeps the brackets of hierarchical names escaped.
   The netlist and the layout were equal (``equiv`` and ``lvs`` passed),
   but the sign-off's extraction wrote the new flops' pins under names
   that its timer and power analysis could not find, so 427 nets had
   no or partial parasitics. The scan hops into those flops then timed
   without their wires, which gave the hold miss of 4.5 ps. The ECO now
   escapes the brackets of the names that it creates, and the layout is
   otherwise the same.
3. The exceptions of ``[frozen]`` used ``?`` for the brackets. The check
   takes only ``*`` as special, so the patterns now name the flops with
   their brackets.

After these fixes the ``frozen`` check passed 7 of 7 on the rebuilt
layout.

4. Figures kept
===============

DRC (89 windows), routing, LVS, clocks, electrical, crossings, the
equivalence proofs and ``gatesim`` passed on this layout. The name fix
changed no cell, wire or place, so these stand for the rebuilt layout
as far as geometry goes, and the release run repeats them all. The
recorded figures of this run were renewed by run s08.
