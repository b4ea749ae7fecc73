.. ====================================================================
.. s17_signoff.rst
.. Whole sign-off of the release 2.1 layout
.. ====================================================================

=====================================
Run s17: whole sign-off of golay_sync
=====================================

Run s17 is ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` on the working tree at commit f1c6199, on the
r08 layout, with the bench, model and cases of that commit. It is not a
release run: the layout was built in the working tree, not on a clean
clone. It took 30 minutes on the 15-core, 47 GB machine, with the
sign-off command at 28 minutes, its largest process at 17.8 GB and the
machine at 33.1 GB.

1. Verdict
==========

The sign-off command gave SIGNOFF PASS with 28 checks passed and frozen,
antenna, rebuilt, levels, faults and record not applicable::

    PASS  bench        16 of 16 items passed, 156 s
    PASS  slack        36 of 36 items passed, 620 s
    PASS  gatesim      24 of 24 items passed, 1242 s
    PASS  rtl          7 of 7 items passed, 1286 s
    PASS  drc          3 of 3 items passed, 1576 s
    PASS  mutants      2 of 2 items passed, 1666 s
    SIGNOFF PASS golay_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC deck ran on 89 of the die's 442 windows, as in every whole run,
with 0 violations and 87,357 markers in the 13 rules that stock blocks
also break. The run wrote its figures to ``runs/signoff.csv``.

2. Before and after
===================

The figures below are from s17 beside run s15, the whole sign-off of
release 2.0.

==================================  ==============  ==============
Figure                              2.0 (s15)       2.1 (s17)
==================================  ==============  ==============
Setup, func, SS                     +16.13 ps       +13.80 ps
Hold, both modes, FF                +7.25 ps        +9.02 ps
Setup, shift, SS                    +417.1 ps       +420.7 ps
Clock slew, TT                      34.9 ps         33.9 ps
Clock skew, core domain             17.4 ps         16.1 ps
Port-register skew, SS              7.9 ps          8.8 ps
IR drop, VDD / VSS                  1.75% / 1.71%   1.75% / 1.71%
Power, workload window, TT          157.0 mW        157.5 mW
Synthesized cells (sign-off count)  119,634         120,163
Lines / branches covered            99.8% / 99.6%   99.8% / 99.6%
Mutants caught                      27 of 30        27 of 30
Timed endpoints                     217,527         217,597
==================================  ==============  ==============

The worst setup path at SS is in the derotator (``sample_q[3]`` to
``scaled_re_q[8]`` of lane 0, +13.6 ps with the sign-off extraction in
``make paths``). The worst functional hold at FF is a scan input of a
bank H3 delay line, +9.0 ps. ``scan_en`` in the shift mode has +709.2
ps of setup at SS and +22.1 ps of hold at FF.

3. Mutants
==========

Three of the 30 drawn mutants survived. 16 and 28 are those that
survived in every earlier release (m02 record). Survivor 6 is new with
the rotated cases: bit 9 of ``ga_value`` in the lane select of bank H4
held at 0, which moves a small negative component of the value by -512
and reaches the ports only through the inversion test of a winning H4.
The bench's H4 packets no longer give an inversion test in which that
change turns the sign.

4. Own scripts
==============

13 of the 14 passed: routed slack, targets (the starting utilization
reported open and listed), floorplan rules, four-state reset on RTL and
on the routed netlist, shift through 33 chains, equivalence of the
routed and of the placed netlist, hand-off views, worst paths, cells by
unit. The views check failed on the demodulator outputs at SS::

    FAIL  rx0 dm_ outputs        setup    +77.2 ps, block    +93.4 ps, difference -16.2 ps, at rx0_dm_det[6]
    PASS  rx0 dm_ outputs        hold    +36.3 ps, block    +44.2 ps, difference  -7.9 ps, at rx0_dm_desc_valid

The top reads less slack than the block, as with r07 (13.6 ps), and the
hold difference is now inside the tolerance. The row
``views_dm_outputs`` in ``signoff/pending`` gives the new figures.
