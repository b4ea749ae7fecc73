.. ====================================================================
.. m02_mutants.rst
.. Tests for the surviving mutants of the testbench
.. ====================================================================

================================
m02: surviving mutants
================================

1. Survivors
============

Run mutants1, ``--only lock,design,bench,coverage,mutants`` on the
working tree of commit c019d0e, caught 26 of 30 mutants over all
modules and 20 of 20 in control logic. The four survivors are listed
below with the sign-off's numbers.

====  =================================================================
No.   Change
====  =================================================================
11    ``u_core_config.hold_count[5]`` stuck at 1 (core_config.v:126)
16    reset condition stuck at 0 in the logic of
      ``u_derotator.rotate[1].u_lane.scaled_im_q`` (derotator_lane.v:61)
28    ``u_arbiter.commit_q`` stuck at 0 in ``commit_q | mask_q``, the
      estimators' clear (golay_sync.v:137)
29    bit 1 of the address of a reset write of
      ``u_derotator.transport_data`` inverted
====  =================================================================

Mutant 29 turns the reset write of transport stage 3 into a second
reset write of stage 1, so stage 3 keeps its word through a core reset.

2. STATUS after a core reset (mutant 11)
========================================

After a core reset the core holds its status request low for 48 core
cycles from edge ``R``, and the mutant cuts this to 16. The frozen RTL
captures the first status from after the reset at core edge ``R+49``
at the earliest. The node's two synchronizer stages and its capture
put it into ``STATUS`` no earlier than the third ring edge from there,
so a read whose data word arrives no later than 3 ring cycles after
core edge ``R+48`` still returns the old value, with one core cycle to
spare. This rule now stands in *golay_sync: interface*, section 7.6,
as a lower bound beside the existing 13-cycle upper bound.

The new run ``status_hold`` selects H6 with every threshold and
``QUAL`` at 0, which gives ``STATUS`` 0x00DA. It then applies a core
reset of 64 core cycles, long enough for the status handshake to come
to rest, and reads ``STATUS`` with the data word at the last ring edge
that the rule allows (24.1 ns after core edge ``R+48`` at 710 ps). The
frozen RTL returns 0x01DA. With the mutant applied by hand the run
fails as follows:

.. code-block:: text

   BENCH FAIL status_hold: STATUS 0180 within 3 ring cycles of core edge R + 48, the core before its reset gave 00da (core cycle 1592, tick 103, ring cycle 113)

3. dm_data after a core reset (mutant 29)
=========================================

The frozen RTL does not keep ``dm_data`` at zero until the first output
word. A probe in a scratch copy of the bench showed the first nonzero
``dm_data`` after the core reset of run ``core_reset`` at tick 18, a
derotated H0 word with ``dm_valid`` low. Every input does leave
``dm_data`` at zero up to tick 9. The winner is H0 after a reset, its
stream is zero in cycle ``R``, and the derotator's nine stages are
cleared, so only zero samples reach the lanes, which give zero at any
phase. *golay_sync: interface*, section 3.2, now states this, and
section 2 points to it.

The core port monitor checks it in every run after every release. The
word that the mutant keeps reaches ``dm_data`` at tick 5. With a zero
start, runs ``core_reset`` and ``arm_race`` fail, the first as follows:

.. code-block:: text

   BENCH FAIL core_reset: dm_data 7f4480bc80bd80bd80be at tick 5, zero up to tick 9 after the core reset (core cycle 1546, tick 5, ring cycle 110)

From the all-ones start of the sign-off's mutant runs, every run fails
at start-up with ``dm_data`` all ones at tick 5.

Both mutants were applied to copies of the RTL outside the repository.
The bench was built with Verilator and the sign-off's options and run
with ``+verilator+seed+1 +test=NAME +period_ns=0.71``, from zero and
from all-ones starts.

4. Survivors that no legal input shows
======================================

Mutant 16 lets ``scaled_im_q`` of lane 1 load its input during a reset.
Its inputs ``sample_q``, ``cosine_q`` and ``sine_q`` are cleared at
edge ``A+1``. A zero sample gives 256 before the rounding shift, whose
bits 18 to 9 are 0, so the register holds its reset value from edge
``A+2`` on, while ``result`` is still held at 0 by its own reset. A
legal reset has at least three reset edges (``R`` = ``A+3``), so the
two designs agree from cycle ``A+2`` on. Only a reset pin low across a
single edge (``R`` = ``A+1``) would show it, as a nonzero lane 1 at
tick 1, and no test uses such a reset.

Mutant 28 drops ``commit_q`` from the estimators' clear. ``commit_q``
is set exactly in IDLE and TRACK, and the estimators are read only at a
selection, which happens in SEARCH. Every way from IDLE or TRACK to
SEARCH is an arm, and the arm sets ``mask_q`` at the edge that clears
``commit_q``, for 128 cycles. One edge later the cleared registers are
zero in both designs, and the products and block end, which the clear
does not reach, never depended on it. No selection comes in between,
because the event registers are cleared after a cycle with
``commit_q`` set and hits are masked. The estimators therefore hold the
same values at every selection, and the term changes no output.

5. Result
=========

The figures of both runs are given below. Run mutants2 is
``--only lock,design,bench,coverage,mutants`` on the working tree of
commit c019d0e with the changes above, and draws the same 30 and 20
mutants. Its verdict is SIGNOFF PARTIAL, with the five checks run
passing.

====================================  ============  ============  ========
Figure                                mutants1      mutants2      Bar
====================================  ============  ============  ========
Mutants caught, all modules           26 of 30      28 of 30      85%
Mutants caught, control logic         20 of 20      20 of 20      70%
Lines covered                         99.8%         99.8%         90%
Branches covered                      99.4%         99.4%         90%
Bench runs                            11            12            12
Bench runs, all together              4.6 s         3.4 s         40 s
====================================  ============  ============  ========

The run ``status_hold`` takes 0.06 s. The rest of the change in the
total time is the load of the machine, which ran four jobs in both.

The sign-off names ``status_hold`` as the run that caught mutants 11
and 29. Mutants 16 and 28 remain survivors for the reasons in
section 4.

``gatesim`` was not part of these runs. In a scratch build of the bench
on the flattened synthesized netlist of the last whole sign-off run,
with the simulator options of ``gatesim``, all twelve runs passed from
three random starts and from all ones. The final netlist was not
simulated with the new checks.
