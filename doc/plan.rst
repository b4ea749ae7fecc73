.. ====================================================================
.. plan.rst
.. Specification of the Golay preamble synchronizer
.. ====================================================================

=====================================================
golay_sync: Golay preamble synchronizer specification
=====================================================

1. Design
=========

The block ``golay_sync`` finds the 802.11ay short training field (STF) in
a four-channel 60 GHz capture, decides between bonded and single-channel
reception, estimates the carrier frequency offset and sends the
derotated winning stream to the demodulator. It runs on one core clock,
``core_clk``, of 1.408 GHz (710 ps) and on the configuration ring clock,
``ring_clk``, of 100 MHz. It is implemented flat on ASAP7 with eight
128x64 two-port lag memories (``fakeregfile_128x64``).

The size parameter ``CHANNELS`` is the number of 2.16 GHz channels
searched. It takes 4 (the implemented value) or 2. Any other value
stops elaboration.

The main figures at ``CHANNELS`` = 4 are listed below.

============================  ==============================================
Figure                        Value
============================  ==============================================
Input                         5 samples of 8-bit I and Q per cycle, 7.04 Gsps
Streams                       S (7.04 Gsps), P0 and P1 (3.52 Gsps),
                              C0 to C3 (1.76 Gsps)
Hypotheses                    H0 to H3 on C0 to C3 (length 128), H4 and H5
                              on P0 and P1 (length 256), H6 on S (length 512)
Output                        up to 5 derotated samples per cycle, a
                              descriptor and 7 detection flags
Detection latency             at most 36 cycles (section 12)
Lag memories                  8 macros of 128 words of 64 bits
Size                          121,077 synthesized cells, with the 8 macros
                              (section 14.1)
============================  ==============================================

2. Clocks, resets and time base
===============================

2.1 Clocks
----------

The clocks are listed below. No clock is divided inside the block. The
lower sample rates are carried as word strobes and clock-gate enables on
``core_clk``.

=============  ===========  ========================  =================
Clock          Period       Domain                    Shift mode period
=============  ===========  ========================  =================
``core_clk``   710 ps       data path, arbiter        5 ns
``ring_clk``   10 ns        ring node, register file  5 ns
=============  ===========  ========================  =================

The two clocks are asynchronous. Every signal that crosses between them
goes through a two-stage synchronizer (``sync_bit``) or is held stable
by a four-phase request and acknowledge handshake (section 10.4).

2.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low. Each is
synchronized into its own domain by a two-stage reset synchronizer
(``sync_reset``), whose output is the synchronized reset used by every
register of that domain as a synchronous reset. A reset must last at
least three cycles of its domain's clock, with the clock running.

The synchronized core reset is asserted from the second rising edge of
``core_clk`` after ``core_rst_n`` falls and released from the second
rising edge after ``core_rst_n`` rises. The ring reset behaves the same
way on ``ring_clk``. Edges below are counted from these synchronized
changes.

While the synchronized core reset is active, ``afe_q`` captures zeros,
``dm_valid``, ``dm_desc_valid`` and ``dm_det`` are low, the arbiter is
idle and ``commit_q`` is set. While the synchronized ring reset is
active, ``ring_out_valid`` is low and ring input words are dropped.
Section 10.6 gives what each reset alone does to the other domain.

2.3 Time base
-------------

The core keeps a free-running cycle counter ``tick``. It is 0 in the
first cycle after the synchronized core reset is released and increases
by one in every cycle. It never stops, and ``afe_valid`` does not affect
it. All word indices below are defined from ``tick``.

* S word ``t`` is the word that ``afe_q`` holds in the cycle with
  ``tick`` = ``t``. Its samples are S samples ``5t`` to ``5t+4``, lane 0
  first.
* P word ``u`` holds P samples ``5u`` to ``5u+4``. C word ``v`` holds
  C samples ``5v`` to ``5v+4``.
* P sample ``m`` stands at S sample ``2m``, and C sample ``k`` stands at
  P sample ``2k``.

An input word without ``afe_valid`` enters as zeros, so the word indices
never slip.

3. Ports
========

The ports are listed below. All of them are synchronous to the clock
named in the last column except the resets.

=====================  ===  =====  ===========================================  =========
Port                   Dir  Width  Function                                     Clock
=====================  ===  =====  ===========================================  =========
``core_clk``           in   1      core clock                                   
``core_rst_n``         in   1      core reset, asynchronous, active low         
``afe_valid``          in   1      input word valid                             core
``afe_data``           in   80     5 lanes of ``{Q[7:0], I[7:0]}``, lane 0 in   core
                                   bits 15:0 and earliest
``dm_valid``           out  1      output word valid                            core
``dm_data``            out  80     5 derotated samples, lanes as ``afe_data``   core
``dm_desc_valid``      out  1      descriptor valid, one cycle                  core
``dm_desc_mode``       out  2      0 single channel, 1 bonded pair, 2 bonded    core
                                   quad
``dm_desc_hyp``        out  3      winning hypothesis                           core
``dm_desc_time``       out  16     output sample index of the first channel     core
                                   estimation field sample
``dm_desc_freq``       out  24     frequency word in use                        core
``dm_det``             out  7      Ga detection flag for each hypothesis        core
``ring_clk``           in   1      ring clock                                   
``ring_rst_n``         in   1      ring reset, asynchronous, active low         
``ring_in_valid``      in   1      ring input word valid                        ring
``ring_in_data``       in   16     ring input word                              ring
``ring_out_valid``     out  1      ring output word valid                       ring
``ring_out_data``      out  16     ring output word                             ring
``scan_en``            in   1      scan shift enable                            both
``scan_in``            in   33     chain inputs, 0 to 31 on ``core_clk``, 32    both
                                   on ``ring_clk``
``scan_out``           out  33     chain outputs                                both
=====================  ===  =====  ===========================================  =========

The scan ports are present in the RTL with ``scan_out`` tied low. The
chains are stitched after placement.

4. Sample input
===============

``sample_in`` holds the input register ``afe_q``. In each cycle,
``afe_q`` takes ``afe_data`` when ``afe_valid`` is high and zero
otherwise. ``afe_q`` is the first broadcast. It feeds the stage-1
registers of the splitter, the first register of bank H6, the write data
of both H6 lag memories, the H6 lag memory's first pipeline register
(which carries the current word to the H6 estimator) and the derotator's
first transport register.

At ``CHANNELS`` = 2 the AFE sends one word every second cycle, with any
phase against ``tick``. A valid word is held in ``afe_q`` until the next
S strobe (even ``tick``), and a held word that is not replaced stays
valid for that strobe only. Section 13 gives the map.

5. Splitter
===========

5.1 Arithmetic
--------------

The splitter mixes by powers of j and decimates by 2 with one half-band
filter, in two stages. Stage 1 forms P0 and P1 from S. Stage 2 forms C0
and C1 from P0, and C2 and C3 from P1.

The mixers are listed below, with ``n`` the input sample index of the
stage.

======  ======  ==============  =================  ===================
Output  Input   Mixer           Band at the input  Band of the output
======  ======  ==============  =================  ===================
P0      S       j^n             -fs/2 to 0         C0 and C1
P1      S       (-j)^n          0 to +fs/2         C2 and C3
C0      P0      j^n             lower half of P0   -3fs/8 of S
C1      P0      (-j)^n          upper half of P0   -fs/8 of S
C2      P1      j^n             lower half of P1   +fs/8 of S
C3      P1      (-j)^n          upper half of P1   +3fs/8 of S
======  ======  ==============  =================  ===================

Multiplying ``I + jQ`` by j gives ``-Q + jI``. The mixed value is
carried at 9 bits, so that negating -128 does not overflow.

The half-band filter has 11 taps ``h`` = [3, 0, -25, 0, 150, 256, 150,
0, -25, 0, 3], with a gain of 512 at DC. Output sample ``m`` of a stage
is, for I and Q alike,

``y(m) = sat8((sum(h[k] * x(2m - k), k = 0..10) + 256) >>> 9)``

where ``x`` is the mixed input, ``>>>`` is an arithmetic shift, so the
sum is rounded to nearest with ties up, and ``sat8`` limits to -128 to
127. Input samples before ``tick`` = 0 are zero.

5.2 Word timing
---------------

The splitter presents each word with a one-cycle valid at its output,
which is also the input of the bank, the lag memory, the estimator and
the derotator of that stream. The arrival cycles below are
requirements on the RTL.

======  =========================  =============================
Stream  Word                       Arrival cycle (``tick``)
======  =========================  =============================
S       ``t``                      ``t`` (``afe_q``)
P0, P1  ``u``                      ``2u + 4``
C0..C3  ``v``                      ``4v + 9``
======  =========================  =============================

Stream data is defined only in its valid cycle, and every consumer
qualifies it with the valid. Filter taps advance only on their stream's
words. Taps and pipeline
registers are cleared by the synchronized core reset, which keeps their
clocks enabled.

6. Golay correlator banks
=========================

6.1 Sequences
-------------

Each bank correlates its stream with the Golay pair of its length as
the pair is sent. IEEE 802.11ad-2012, section 21.11, builds the pair of
length 128 by the recursion below from the delay vector ``D`` and the
weight vector ``W``, and sends its time reverse. The pairs of length 256
and 512 add one and two stages and follow the same convention. Whether
they equal the sequences that IEEE 802.11ay sends on bonded channels
has not been checked, because no copy of that standard was at hand,
and the model and the testbench build them by the same recursion. The
vectors of each length ``N = 2^K`` are listed below.

======  ===========================================  ===========================================
N       D                                            W
======  ===========================================  ===========================================
128     1, 8, 2, 4, 16, 32, 64                       -1, -1, -1, -1, +1, -1, -1
256     1, 8, 2, 4, 16, 32, 64, 128                  -1, -1, -1, -1, +1, -1, -1, -1
512     1, 8, 2, 4, 16, 32, 64, 128, 256             -1, -1, -1, -1, +1, -1, -1, -1, -1
======  ===========================================  ===========================================

The recursion is

``A0(n) = B0(n) = delta(n)``,
``Ak(n) = Wk * A(k-1)(n) + B(k-1)(n - Dk)``,
``Bk(n) = Wk * A(k-1)(n) - B(k-1)(n - Dk)``,

over ``n = 0 .. N-1``, and the sent sequences are its time reverse,
``Ga(n) = AK(N - 1 - n)`` and ``Gb(n) = BK(N - 1 - n)``. Ga of length
128 therefore starts +1 +1 -1 -1 -1 -1 -1 -1 -1 +1, as in the standard's
table.

6.2 Chip rotation and saturation
--------------------------------

The standard sends each chip of the burst turned by pi/2 against the
one before, so that chip ``k`` carries the factor ``j^k``. Each bank
removes that turn from its stream ahead of the saturation. Sample ``n``
of the stream, counted from the release of the core reset (word ``w``,
lane ``l``, ``n = 5w + l``), is multiplied by ``(-j)^n``. With
``t = n mod 4`` the turned sample is listed below.

=====  ========  ========
``t``  I out     Q out
=====  ========  ========
0      ``I``     ``Q``
1      ``Q``     ``-I``
2      ``-I``    ``-Q``
3      ``-Q``    ``I``
=====  ========  ========

The negation is exact in 9 bits, so -(-128) is 128. Each turned sample
is then reduced to 3-bit I and Q by ``q = clip(x >>> 4, -4, 3)``, which
gives 3 for 128 as for 127.

A 2-bit count of the stream's valid words, cleared by the core reset
alone, gives each lane its turn, ``t = (w + l) mod 4``. Every stream
carries one sample per chip of its hypothesis, so the turn follows the
chips at every length and at both settings of ``CHANNELS``. A burst may
start at any sample ``s``. Its rotated samples then correlate exactly as
the same burst sent without rotation, with its carrier turned by
``(-j)^s``, and neither the metric nor the inversion test of section 9.4
depends on that constant turn. A zero sample stays zero.

That equality holds for the samples as they reach the bank. On H0 to H5
the splitter's half-band filters see a rotated burst's spectrum a
quarter of the stream's rate away from an unrotated one, so the peak
metric of a rotated burst differs from that of the same burst sent
unrotated to a bank that removes no turn. With rectangular chips at
amplitudes of 25 to 90 and every chip timing, the model's self-test
gives a median training-field peak of 0.85 to 1.34 times the unrotated
one on H0 and 1.01 to 1.10 times on H4.

A burst sent without the rotation is not what the banks expect. A Ga
block then reaches between a third and a half of the peak metric, in
two peaks 8 samples before and after its last sample.

The lag memories and the estimators take the stream as it arrives, with
the rotation in it. Their lag of one period, 128, 256 or 512 samples,
is a multiple of 4, so the rotation cancels in every product.

6.3 Correlator
--------------

The correlator applies its stages in the order of ``D``, the first
delay at the 3-bit input. As in the recursion, each stage delays the
``b`` branch, so that one structure gives both correlations with the
sent sequences. A stage forms only the sum and the difference of the
delayed ``b`` sample and the current ``a`` sample:

``a0(n) = b0(n) = q(n)``,
``ak(n) = b(k-1)(n - Dk) + Sk * a(k-1)(n)``,
``bk(n) = b(k-1)(n - Dk) - Sk * a(k-1)(n)``.

The stage sign ``Sk`` folds the branch signs into the weight. Stage 1
uses its weight as given (``S1 = W1``), and every later stage its weight
negated (``Sk = -Wk``).

The correlations ``a(n) = sum(q(n - N + 1 + i) * Ga(i), i = 0 .. N-1)``
and ``b(n)``, likewise with Gb, peak at ``N * q`` on the last sample of
a block sent as Ga or Gb. The last stage gives ``aK = (-1)^(K-1) * a``,
which is negative at length 256, and the metric takes that sign out.
It gives ``bK = (-1)^K * b``, whose sign does not matter because only
its magnitude is used. Stage ``k`` keeps a delay line of the last
``Dk`` samples of ``b(k-1)``, at ``2 + k`` bits for I and Q each. The
delay lines of the three lengths hold 2,026, 4,586 and 10,218
registers. They advance only on the stream's words, through their clock
gates, and are neither reset nor cleared.

6.4 Metric, threshold and detection
-----------------------------------

For every lane, the metrics are ``ma = |Re a| + |Im a|`` and
``mb = |Re b| + |Im b|`` (13 bits). A lane hits Ga when
``ma >= thresh_h`` and Gb when ``mb >= thresh_h``, with ``thresh_h``
the 13-bit threshold of the hypothesis (section 10.3).

For each word the bank reports, in one register stage, the event
``ev`` (the word was processed), ``ga_hit`` (some lane hits Ga),
``ga_lane`` (the hitting lane of largest ``ma``, the lowest on a tie),
``ga_metric`` and ``ga_value`` (``ma`` and ``a`` of that lane),
``gb_hit`` and ``gb_lane`` (the lowest lane that hits Gb). While
``mask_q`` is set, the hits are forced low at the input of the event
register, like the commit's clear, so an arm in cycle ``c`` masks the
events of cycles ``c + 2`` to ``c + 129``.

``dm_det[h]`` is ``ga_hit`` of bank ``h``, one cycle after the event
register. The bank latencies are requirements on the RTL.

============  ====================================  =======================
Bank          Event register, from arrival ``c``    ``dm_det`` at the port
============  ====================================  =======================
H0 to H5      ``c + 8``                             ``c + 9``
H6            ``c + 9``                             ``c + 10``
============  ====================================  =======================

At ``CHANNELS`` = 2, H0 to H2 have ``c + 8`` and ``c + 9``.

6.5 Commit and mask
-------------------

While ``commit_q`` is set, every bank holds its delay lines through their
clock-gate enables and clears its pipeline, metric and event registers,
so ``ev`` and all hits are low. The clear is the last gate in front of
each register, and every register that the clear or the reset reaches
is clocked in every cycle. ``commit_q`` reaches every cleared bank
register, every bank clock-gate enable and every lag memory write
enable one cycle after its own edge.

``mask_q`` is set for 128 cycles after search is armed. It covers the
refill of every delay line and lag memory (one Golay period, 102.4
cycles, plus the pipeline) at any strobe phase.

7. Lag memories
===============

Each hypothesis writes its stream into a lag memory of one Golay period,
so that its estimator can form ``r(n) * conj(r(n - N))``. One period is
512 S-sample times (102.4 cycles) for every hypothesis. An 80-bit word is
stored as two 40-bit halves, bits 39:0 and bits 79:40.

=========  =======  ===========================================================
Stream     Macros   Write
=========  =======  ===========================================================
S          2        word ``t`` at entry ``t mod 128``, low half in the first
                    macro and high half in the second
P0, P1     1 each   low half of word ``u`` at entry ``2u mod 128``, high half
                    at ``2u + 1 mod 128``
C0..C3     1 each   low half of word ``v`` at entry ``2v mod 128``, high half
                    at ``2v + 1 mod 128``
=========  =======  ===========================================================

The lag of ``N`` samples spans two stored words (``N mod 5`` is 2, 1 and
3 for S, P and C), and the older one is the previous read, so each macro
needs one read and one write in each cycle. Read and write entries of
one macro stay at least 25 entries apart, and an assertion in
``lag_memory`` holds that they never meet. Write enables are low while
``commit_q`` is set. ``wmask_in`` is tied high and data bits 63:40 are
tied low. The wrapper ``lag_ram`` holds the macro.

8. Frequency estimators
=======================

Each estimator forms, for every sample of its stream, the product
``p(n) = r'(n) * conj(r'(n - N))``, where
``r' = clip((x + 8) >>> 4, -8, 7)`` rounds I and Q to 4 bits. Rounding
instead of truncation keeps the angle from being pulled towards zero. ``Re p = I I' + Q Q'`` and ``Im p = Q I' - I Q'``, with
primed values from the lag memory.

The products of the five lanes of a word are added to the accumulator
``acc`` in the cycle ``c + 4``, where ``c`` is the word's arrival cycle.
Time is cut into blocks of 128 cycles, and a block ends in each cycle
with ``tick mod 128 = 127``. At a block end, ``b2`` takes ``b1``, ``b1``
takes ``acc`` plus that cycle's products, and ``acc`` is cleared. The
estimator reports ``e = b1 + b2`` (19-bit signed I and Q). The
products of a cycle with ``commit_q`` or ``mask_q`` set are dropped, and
``acc``, ``b1``, ``b2`` and ``e`` read zero in the cycle after it.

9. Mode arbiter
===============

9.1 Peak tracking
-----------------

The arbiter keeps, for each hypothesis ``h``, the registers ``since_h``
(10 bits, words since the last accepted peak, saturating at 1023),
``lane_h``, ``run_h`` (3 bits, saturating at 7), ``metric_h`` and
``value_h``. They take their reset values (``since`` 1023, the rest 0)
while the state is IDLE or TRACK, and when search is armed.

In each cycle in which bank ``h`` reports ``ev``:

* with no Ga hit, ``since_h`` increases by one;
* with a Ga hit, the distance in samples is
  ``d = 5 * (since_h + 1) + ga_lane - lane_h``, because ``since_h`` has not
  yet counted the word of the event:

  - if ``N - 1 <= d <= N + 1``, the peak is periodic: ``run_h``
    increases by one and the peak is accepted;
  - if ``d > N + 1``, ``run_h`` becomes 1 and the peak is accepted;
  - otherwise the hit is ignored and ``since_h`` increases by one.

An accepted peak sets ``since_h`` to 0 and loads ``lane_h``,
``metric_h`` and ``value_h`` from the event. Hypothesis ``h`` is
qualified while ``run_h >= qual``.

9.2 States
----------

The arbiter has the states below. ``commit_q`` is set in IDLE and
TRACK, and clear in SEARCH and SELECTED.

==========  =========================================================
State       Meaning
==========  =========================================================
IDLE        after a reset or a stop command; waits for arm
SEARCH      banks run; waits for a qualified hypothesis
SELECTED    winner chosen; frequency word computed, output running;
            waits for the sign inversion and then the Gb peak
TRACK       decision taken; banks held; output running until the
            track length elapses
==========  =========================================================

Arm sets SEARCH, clears ``commit_q`` and ``run_q``, clears the trackers
and sets ``mask_q`` for 128 cycles. An arm command from the ring arms
in every state. In TRACK, search is armed again when the track length
(``track * 16`` cycles) has elapsed, unless ``track`` is 0.

A stop command sets IDLE, sets ``commit_q`` and clears ``run_q``.

In SEARCH, in the first cycle in which some hypothesis is qualified, the
arbiter selects the winner: the qualified hypothesis of the widest class
(H6, then H4 and H5, then H0 to H3), then of the largest ``metric_h``,
then of the lowest index. It goes to SELECTED and latches the
autocorrelation sum of the estimators that the winner covers.

==========  ======  ===============================
Winner      Mode    Estimators summed
==========  ======  ===============================
H0 to H3    0       its own
H4          1       H4, H0, H1
H5          1       H5, H2, H3
H6          2       all seven
==========  ======  ===============================

All lags are 512 S-sample times, so the products of every stream turn
by the same angle for one carrier offset and may be summed.

9.3 Angle and frequency word
----------------------------

The angle of the sum ``(X, Y)`` is found by CORDIC in vectoring mode,
one iteration per cycle, on 26-bit ``x`` and ``y`` and a 24-bit angle
``z`` in units of 2^-24 turn. The sums are first scaled by 8, which
still fits 26 bits after the CORDIC gain and gives the shifted terms
three fractional bits. If ``X < 0``, ``x = -8X``, ``y = -8Y`` and
``z = 2^23``, else ``x = 8X``, ``y = 8Y`` and ``z = 0``. Then, for
``i = 0 .. 19``, with ``A_i = round(2^24 * atan(2^-i) / (2 * pi))``:

* if ``y >= 0``: ``x += y >>> i``, ``y -= x_old >>> i``, ``z += A_i``;
* else: ``x -= y >>> i``, ``y += x_old >>> i``, ``z -= A_i``.

With ``theta`` the 24-bit ``z`` read as signed, the frequency word is
``F = -(theta >>> log2(N))`` modulo 2^24, where ``N`` is the winner's
length. ``run_q`` is set 21 cycles after the selection edge, and the
derotator runs while it is set. An arm, a stop or a loss before then
cancels it.

9.4 Inversion, decision and descriptor
--------------------------------------

In SELECTED, a periodic accepted peak of the winner at distance ``d``
(section 9.1) whose value ``v`` gives

``Re(v * conj(value_h) * j^(d - N)) < 0``

marks the sign inversion at the end of the STF. After the inversion,
the first Gb hit of the winner is the decision: ``commit_q`` is set,
the state goes to TRACK and the descriptor is sent.

The factor ``j^(d - N)`` undoes the turn of section 6.2 between two
peaks that are not exactly one period apart. Where the splitter's
filters spread a chip over two neighbouring samples of the stream, a
block can peak on either of them, and the bank's values of the same
chips on samples ``n`` and ``n + 1`` differ by the factor ``-j``. With
``p = v * conj(value_h)``, the test reads ``Re p`` for ``d = N``,
``-Im p`` for ``d = N + 1`` and ``Im p`` for ``d = N - 1``. The arbiter
registers the short products of both parts, together with ``d - N``,
in the cycle of the peak and takes the sign of the chosen part in the
next cycle.

The descriptor gives ``mode``, ``hyp`` = winner, ``freq`` = ``F`` and
``time = 5 * (w_gb - w_first) + l_gb - (N - 1)`` modulo 2^16. Here
``w_gb`` and ``l_gb`` are the winner's word and lane of the Gb peak and
``w_first`` is the word index of the first output word, so ``time`` is
the index in the output stream of the first sample of the channel
estimation field.

If the winner has no accepted peak and no decision for 2,048 cycles in
SELECTED, the arbiter returns to SEARCH, clears ``run_q`` and the
trackers, and does not set ``mask_q``. A Golay period is 102.4 core
cycles for every bank (512 samples at five a cycle for H6, 128 at a
quarter of that rate for H0 to H3), so a winner is kept through 20
periods without an accepted peak, as the modem asks.

An arm command in the cycle of a decision wins, and no descriptor is
sent. A Gb hit in the word of the inverting peak does not decide, and
one in the winner's next word does. An
accepted peak or a decision in the cycle of a loss keeps the winner.
The descriptor is valid in the cycle after the decision.

9.5 Register timing
-------------------

The state, ``commit_q``, ``mask_q`` and ``run_q`` are registers, and the
cycles below are requirements on the RTL. An event of cycle ``c`` is one
that the arbiter sees in its inputs in cycle ``c``, and it acts from
cycle ``c + 1``.

====================================  ==========================================
Event in cycle ``c``                  Effect
====================================  ==========================================
selection                             SELECTED from ``c + 1``, ``run_q`` from
                                      ``c + 22``
decision                              TRACK and ``commit_q`` from ``c + 1``
arm (command or end of track)         SEARCH from ``c + 1``, ``commit_q`` and
                                      ``run_q`` clear from ``c + 1``, ``mask_q``
                                      set from ``c + 1`` to ``c + 128``
end of track                          the cycle ``c = c_d + 16 * track``, for a
                                      decision in ``c_d``
stop command                          IDLE and ``commit_q`` from ``c + 1``
loss in SELECTED                      the cycle 2,048 cycles after the last
                                      accepted peak of the winner, or after the
                                      selection; SEARCH from ``c + 1``
====================================  ==========================================

The arbiter sees a bank's event registers in the same cycle, with no
stage between them. Qualification and selection read the tracker
registers, so an accepted peak in cycle ``c`` raises ``run_h`` from
``c + 1``, and the selection that it causes is made in cycle ``c + 1``
from the estimators' sums of that cycle. The loss counter is cleared in
the cycle after a selection or an accepted peak of the winner, counts
every cycle in SELECTED, and the loss is the cycle in which it reads
2,047. It is 11 bits wide: ``loss_count_q`` holds the low ten bits and
``loss_half_q`` the top bit, which is set as the low bits pass 1,023
and cleared with them. In SELECTED the count never passes 2,047, because
in that cycle the winner either keeps a peak, which clears the count,
or leaves the state, so the top bit has no carry out.

10. Ring node
=============

10.1 Packets
------------

The ring carries 16-bit words with a valid and never stalls. A packet is
a header word followed by a data word, possibly with idle cycles in
between. The node addressed by hop count executes a request and turns it
into a response, which travels on round the ring.

========  =============  =====================================================
Bits      Field          Meaning
========  =============  =====================================================
15        ``resp``       1 in a response
14:12     ``hop``        hops still to go; the node with hop 0 executes
11:8      ``op``         request: 0 read, 1 write, 2 arm, 3 stop;
                         response: status 0 done, 1 refused, 2 bad request
7:0       ``addr``       register address
========  =============  =====================================================

Every word is forwarded one ``ring_clk`` cycle after it arrives. A
response passes unchanged. A request with ``hop`` > 0 passes with
``hop`` decreased by one and its data word unchanged. A request with ``hop`` = 0 is executed: the
header goes out as a response with its status, and the data word goes
out as the register's value for a read, and unchanged otherwise.

10.2 Requests
-------------

A read is always executed, and a read of an unknown address gives 0
with status 2. A write to a configuration register, an arm and a stop
are refused (status 1, nothing changes) while the core is not ready or a
reload is in flight (section 10.5). Each refusal sets ``refused_q``,
which ``STATUS[9]`` shows. The data word of a ``STATUS``
read returns it and clears it at the same edge, and a ring reset clears
it. A refusal is decided at a header and a read returns its value at a
data word, so the set and the clear never fall in one cycle. A write to a read-only or unknown
address gives status 2. Op codes 4 to 15 give status 2.

10.3 Registers
--------------

The registers are listed below. All lie in the ring domain.

=======  ============  ======  =========  ==================================
Address  Name          Access  Reset      Function
=======  ============  ======  =========  ==================================
0x00     ``ID``        RO      0x60A5     block identifier
0x01     ``STATUS``    RO      0          [1:0] state, [4:2] winner,
                                          [6:5] mode, [7] core ready,
                                          [8] reload in flight,
                                          [9] refused since the last
                                          ``STATUS`` read
0x02     ``QUAL``      RW      3          [2:0] periodic peaks to qualify
0x03     ``TRACK``     RW      0x0100     [15:0] track length, 16 cycles
                                          a unit, 0 for no re-arm
0x04     ``PEAK``      RO      0          [12:0] metric of the winner's
                                          peak at the last selection,
                                          [15:13] its winner
0x10+h   ``THRESH_h``  RW      0x0200     [12:0] threshold of hypothesis h
=======  ============  ======  =========  ==================================

A ``QUAL`` of 0 acts as 1.

10.4 Configuration and status transfers
---------------------------------------

The core keeps a copy of ``QUAL``, ``TRACK`` and the thresholds. The node
sends the whole register file with a command code (0 load, 1 arm, 2 stop)
over a four-phase handshake: the node holds the data and raises
``cfg_req``; the core takes the data when it sees the request high and
raises ``cfg_ack``; the node drops the request when it sees the
acknowledge, and the core drops the acknowledge when it sees the request
low. A write or command that arrives while a transfer is in flight is
carried by the next one, and of several commands the last is carried.

The core returns its state, winner and mode over a second handshake of
the same kind, which it repeats whenever it is idle, so ``STATUS`` lags
the core by a few ring cycles. The same word also carries the metric
of ``PEAK``, 21 bits in all.

10.5 Core ready
---------------

The core register ``core_up`` is cleared by the core reset. The node
sets ``seen_down`` when it sees ``core_up`` low, and clears it when it
sees ``core_up`` high again. The core sets ``core_up`` when it sees
``seen_down`` high. So even a core reset of three cycles is seen by the
node, however short against ``ring_clk``. On the rising edge of
``core_up`` as seen by the node, the node reloads the core's copy. The
core refuses an arm until its copy has been loaded since its reset.

10.6 Each reset alone
---------------------

A core reset alone returns the core copy to the register defaults
(interface 7.3) and clears the arbiter and the data path. The node
refuses core-bound writes and commands until ``core_up`` has risen and
the reload has completed, then accepts them. ``refused_q`` is node
state, so a core reset leaves it, and those refusals set it. A transfer
cut by the core reset is finished after it, because the request is a
level. The core is idle until armed.

A ring reset alone returns the register file to its defaults, clears
``refused_q``, drops any packet in progress, and after its release
reloads the defaults into the core with a stop command, so the core is
idle until armed. After the release, the first word that arrives is
taken as a header. A status transfer that the core had in flight at the
release carries a status captured before the reset, so the node
acknowledges and drops it and loads ``STATUS[6:0]`` and ``PEAK`` from
the next one (interface 7.6). Until then they read 0.

11. Derotator
=============

Each stream reaches the derotator through four transport registers, so a
word that arrives at its bank in cycle ``c`` (section 5.2) reaches the
derotator in cycle ``c + 4``. A word of the winner that reaches the
derotator in a cycle with ``run_q`` set is derotated and sent. Output sample ``j`` (counted from the first sample
sent after ``run_q`` rose) is multiplied by ``c + j s``, where the NCO
phase is ``phi = (j * F) mod 2^24``, the table index is ``phi[23:14]``,
and ``c = floor(511 * cos(2 pi idx / 1024) + 0.5)``,
``s = floor(511 * sin(2 pi idx / 1024) + 0.5)`` (10-bit signed). Then

``I' = sat8((I c - Q s + 256) >>> 9)`` and
``Q' = sat8((I s + Q c + 256) >>> 9)``,

which rounds to nearest with ties up and saturates to 8 bits. Each
input word gives one output word on ``dm_data`` with ``dm_valid``, five
cycles after it reaches the derotator, so a word that arrives at its bank
in cycle ``c`` is sent in cycle ``c + 9``.

12. Latency
===========

The detection latency counts from the cycle in which ``afe_data``
carries the last sample of a Golay block to the cycle in which its
``dm_det`` flag is high. For H0 to H5 the last sample of a block is the
last S sample of its last chip (4 S samples a chip for C, 2 for P). The
bound is 36 cycles for every hypothesis.

For H6 the peak falls in the S word that holds the block's last sample,
so the latency is exactly 11 cycles: one to ``afe_q``, nine to the event
register and one to the port. For the other hypotheses the peak
follows the half-band filters' group delay (5 S samples in stage 1, 5
P samples in stage 2) and the word phase, so the figure depends on where
the block ends within a word. The table below gives the range that the
reference model finds from that sample over 20 sample phases and 8
carrier phases.

==========  ================  ===================================
Hypothesis  Latency (cycles)  Path
==========  ================  ===================================
H0 to H3    18 to 22          ``afe_q``, two split stages, bank
H4, H5      14 to 15          ``afe_q``, one split stage, bank
H6          11                ``afe_q``, bank
==========  ================  ===================================

The budget of the longest hypotheses is shown below.

======================================  ======
Step                                    Cycles
======================================  ======
``afe_q``                               1
Stage 1 pipeline and P word assembly    3 + 2
Stage 2 pipeline and C word assembly    3 + 4
Word phase and filter delay             up to 4
Bank to the event register              8
``dm_det`` register                     1
Worst case, against 36                  22
======================================  ======

13. CHANNELS = 2
================

At ``CHANNELS`` = 2 the input is one word every second cycle (3.52
Gsps), held as section 4 says. S word ``w`` is presented at ``tick`` =
``2w`` and holds the last valid AFE word of ticks ``2w - 2`` and
``2w - 1``, and its mixer index is ``n = 5w + lane``. If two valid words
arrive between strobes, the later one is kept. The splitter has one
stage, which forms C0 (mixer j^n) and C1 (mixer (-j)^n) from S. C word
``v`` arrives at ``tick`` = ``4v + 5``. The hypotheses are H0 and H1 on C0 and C1
(length 128) and H2 on S (length 256, mode 1, covering H0 and H1). Three
macros are used, and ``dm_det`` has three bits.

14. Sizes and margins
=====================

14.1 Cells
----------

``CHANNELS`` is 4. The block that this specification describes is the
four-channel one, with seven banks, eight lag memories, an output of
7.04 Gsps and the 80-bit sample bus to the length-512 bank, and only
that setting meets the output goal (section 13 gives the block at 2).

The planned size of about 82,000 placed cells was an estimate made
before synthesis, and the measured size replaces it. The netlist has
121,077 cells, 43,359 of them registers, with a cell area of
22,853.7 um2 (run r09), 1.48 times the estimate. At two channels the
block synthesized to 55,071 cells against about 40,000 estimated, 1.4
times (run r02, not repeated on the present RTL). The estimate was
therefore off at both settings alike, not the setting. The banks take
most of the difference. Every
scan-capable ASAP7 flop has only an inverted output, and registers keep
their polarity for the equivalence proof, so inverters stand at
register outputs, and the cleared bank registers each need a gate in
front of them. The two-channel elaboration and test stay in the
project.

The size by unit is given below for the synthesized netlist, the placed
block and the routed block. Cells without a name of the RTL (synthesized
logic, repair and hold buffers) are counted with the unit of the first
named cell that they drive, scan inputs included. The count is made by
``scripts/count_units.py`` (``make units``) from the DEF of each stage.

=================================  ===========  =======  =======
Unit                               Synthesized  Placed   Routed
=================================  ===========  =======  =======
Banks H0 to H3                     30,019       30,592   32,436
Banks H4 and H5                    21,852       22,225   24,117
Bank H6                            17,788       18,073   20,216
Estimators H0 to H6                14,420       14,720   14,824
Mode arbiter                       11,704       12,179   12,395
Derotator                          8,967        9,547    9,631
Splitter                           8,299        8,679    8,878
Lag memory logic                   6,022        6,183    6,841
Ring node and core configuration   1,626        1,664    1,688
Sample input, time base, resets    247          249      468
Output port logic                  123          160      160
Port buffers                       0            317      317
Scan enable tree                   0            1,158    1,162
Clock trees                        0            0        1,390
Tie and tap cells                  2            5,512    5,512
Lag memory macros                  8            8        8
All, without fillers               121,077      131,266  140,043
=================================  ===========  =======  =======

Layout adds 7,284 hold buffers, 4,302 repair buffers, 1,554 remapped
cells, 1,162 load and slew buffers and 317 port buffers on the routed
block (run r09).

14.2 Outline
------------

The outline is that of the limits, at an aspect ratio of 1.6:1: a core
of 250.344 by 156.330 um in 579 rows of 4,636 sites, and a die of
254.664 by 160.650 um (40,911.8 um2). With flops counted at the size
of their scan twins, the cells take 23,813.1 um2 and the macros
2,247.2 um2. With the tap cells, the starting utilization at the scan
stage is 67.03% (run r09). This misses the tolerance of 0.5 points
around 66%, and the miss is listed in ``signoff/pending`` under
``start_utilization``. An outline sized from this netlist for 66% would
have 583 rows of 4,667 sites and a die of 41,458 um2, above the limit of
40,912 um2, so the outline of the limits is kept. The final utilization,
with the clock trees and every repair buffer, is 70.37% (27,538.6 um2,
run r09), under the cap of section 15. The macro row is 8 x 8.36 um of
macros, with a channel of 18 um between the west core edge and the
first macro and 34.3 um between pairs.

14.3 Pins
---------

The pins per edge are listed below.

=====  ====  =========================================================
Edge   Pins  Signals
=====  ====  =========================================================
West   81    ``afe_valid``, ``afe_data``
East   134   ``dm_valid``, ``dm_data``, ``dm_desc_*``, ``dm_det``
North  36    ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
South  69    ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``,
             ``scan_out``
=====  ====  =========================================================

14.4 Broadcasts
---------------

``afe_q`` reaches 428 endpoints and ``commit_q`` 8,771, which are the
cleared bank registers, the bank clock-gate enables, the 8 lag memory
write enables, the estimator registers and the arbiter's own. Both are
timed as single-cycle paths with no exception. On the routed block the
worst endpoint of ``afe_q`` has +46.3 ps of setup slack at SS and that
of ``commit_q`` +111.2 ps (run r09).

15. Floorplan
=============

The core is a rectangle of 1.6:1, the outline of the limits, with a
starting utilization of 67.03% (section 14.2). Samples enter on the west edge, the demodulator is on the
east edge, the ring is on the north edge, and scan, ``core_clk`` and
``core_rst_n`` are on the south edge.

The eight lag memories stand in one row flush with the south core edge,
as four back-to-back pairs. In each pair the western macro is in R0 and
the eastern one in MY, so both pin edges face open rows. From west to
east the pairs serve H6 (both of its macros), H4 and H5, H0 and H1, and
H2 and H3, so each sits below its own bank. A channel at least 16 um
wide separates the west core edge from the first macro, because rows
narrower than 14 um beside a macro get no tap cells, and the channels
between pairs are at least 24 um wide. Soft blockages at the channel
mouths keep the placer from filling them, since the macro inputs need
hold buffers. Tap cells stand in every row.

The power grid has M1 and M2 rails, M5 and M6 straps (the M5 straps
cross the macros' M4 supply pins) and a mesh on M8 and M9, whose M9
straps are the block's supply pins. Signals use M2 to M7, and clock
nets M4 to M7.

Each lag memory pin is a 24 nm square on M4 at the macro edge, 24 nm
from the macro's own M4 supply stripes, so a via placed on a pin breaks
the spacing to a stripe. M5 is blocked in a strip of 0.25 um on both
sides of every pin edge, so each pin is left by a straight M4 wire
before its net climbs.

Final utilization, with the clock trees and every repair buffer, must
stay at or below 75%, the cap that each repair step is given. Filler
cells of the neighbouring cells' flavor fill every row after routing.

16. Clocking
============

``core_clk`` enters at the south edge. Its tree is one balanced tree
over the whole network, ungated and gated branches alike, with a skew
bound. The 34 clock gates of the RTL (bank delay lines and splitter taps)
stay where the RTL places them. The macros' clock pins are taken off
before the tree is built and hung on the register tree after it, one
buffer per macro, so that each lag memory is clocked with the registers
that write and read it. Skew across the core domain must stay at or
below 60 ps.

``ring_clk`` enters at the north edge and has a tree of its own. The
two clocks are asynchronous, and every path between them is a
synchronized or handshaken crossing (section 10.4).

Scan shift uses the same trees. Hold on the scan hops is repaired at
both corners together with the functional paths, with ``scan_en``
released from its functional case analysis for that repair. The same
repair covers hold from ``scan_en`` into both domains, at an arrival of
0 against each clock. In the shift mode ``scan_en`` is an input of both
domains, with 40% of the 5 ns shift period against each clock. Its
pairs from one clock's arrival to the other domain's loads are bounded
by one shift period, with no hold check, as for the other crossings.

17. RTL freeze
==============

The RTL of release 2.2 is that of commit 8339f56, and the layout of run
r09 was built from it. Every later change to ``rtl/`` names, in its
commit, the report, review item or failing test that asks for it, and
is followed by a new layout and a new sign-off run.

A change asked for as an ECO leaves ``rtl/``, the testbench, the
constraints and the flow scripts of the release as they are, so that
``make`` still rebuilds its database. The RTL, bench and model changes
are then patches that make applies to a copy, and the ECO is a scripted
stage on the routed database of the release, with a sign-off
configuration of its own.

18. Release
===========

Release 2.2 is one layout, built by ``make`` from ``rtl/`` and the flow
scripts of a clean checkout, with the sign-off configuration
``golay_sync``. ``make handoff`` builds its views from the final routed
database, with a manifest that names the release and the commit.
Release 2.2 has no spare cells.

Release 2.2 is commit 2f2a3a0. On a clean clone of it, ``make signoff``
rebuilt the layout of run r09 with the checksums in
``signoff/released.md5`` and gave SIGNOFF PASS under the release bars
(run s20).

19. Earlier releases
====================

Release 2.1 is commit db4ce9c, the layout of run r08, whose inversion
test judged ``Re(v * conj(value_h))`` whatever the distance of the peak;
its release run is s18. Release 2.0 is commit 651ed99, the layout of
run r07, which removed no chip rotation; its release run is s16. Releases 1.0 to 1.3 are one
layout and three ECO stages on its routed database. Commit 880381f builds all four and checks them against the
checksums of their release runs. The ECO patches (``eco/``), stages
(``flow/eco1_*.tcl`` to ``flow/eco3_*.tcl``), the scripts that they
call and their sign-off configurations stay in the tree. They are no
part of the build or of CI, and they run only at that commit.
