.. ====================================================================
.. m01_mutants.rst
.. Mutant and coverage runs of the testbench
.. ====================================================================

================================
m01: mutants and coverage
================================

1. First draw
=============

The first mutant run stopped before any mutant: with none on, the
``workload`` run failed on the RTL as the sign-off front end reads it,
with a spurious Ga detection on H2. The cause was a function in the
second split stage that was not declared automatic and was called from
two ``always`` blocks. The front end turned its arguments into one
net with two drivers, which shorted the P1 history. Synthesis read it
correctly, and the gate netlist of the splitter matched the RTL. Every
function in the RTL is now automatic (commit 367c17b).

With the splitter held out of mutation to get past that fault, the
testbench caught 18 of 30 mutants over all modules and 17 of 20 in
control logic.

2. Better tests
===============

Each survivor was traced to stimulus that never reached it. The
testbench gained the run ``offsets`` (eight weak packets that turn by
close to a quarter turn per Golay period, thresholds just above the
strongest sidelobe, and a selection on the first cycle of an estimator
block), three more lost packets in ``lost``, a phase with every
threshold at 1 in ``thresh_zero``, a STATUS read in the first ring
cycle after a ring reset, and a check that ``dm_data`` and the
descriptor fields are zero during a core reset.

3. Result
=========

The run below is ``--only lock,design,bench,coverage,mutants`` on
commit f15775c, with no module held out.

====================================  ==========  ===========
Figure                                Result      Bar
====================================  ==========  ===========
Mutants caught, all modules           26 of 30    85%
Mutants caught, control logic         20 of 20    70%
Lines covered                         99.8%       90%
Branches covered                      99.4%       90%
Bench runs, all together              about 3 s   40 s
====================================  ==========  ===========

A full dump of the ports over all eleven runs showed no difference for
the first two survivors. Run m02 later showed the first and the fourth
at the ports with legal input:

* ``core_config`` hold counter bit 5 stuck at 1 shortens the status
  hold after a core reset from 48 to 16 cycles. It changes only which of
  two valid STATUS values the node captures, and the race that the hold
  guards against does not occur in zero-delay simulation.
* The reset of one derotator lane register: its inputs are cleared in
  the first reset cycle, so it is zero by the second, and a reset lasts
  at least three.
* The ``commit_q`` term of the estimators' clear: every way out of IDLE
  and TRACK is an arm, which sets ``mask_q`` for 128 cycles and clears
  the estimators anyway. The term is redundant by the specification.
* One transport register entry keeps its old value through a reset and
  reaches ``dm_data`` only while ``dm_valid`` is low.
