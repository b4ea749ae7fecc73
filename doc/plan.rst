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
Size                          119,061 synthesized and 132,899 routed logic
                              cells, with the 8 macros (section 14.1)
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

Each bank correlates its stream with the Golay pair of its length.
The pair of length ``N = 2^K`` is defined by the delay vector ``D`` and
the weight vector ``W`` below.

======  ===========================================  ===========================================
N       D                                            W
======  ===========================================  ===========================================
128     1, 8, 2, 4, 16, 32, 64                       -1, -1, -1, -1, +1, -1, -1
256     1, 8, 2, 4, 16, 32, 64, 128                  -1, -1, -1, -1, +1, -1, -1, -1
512     1, 8, 2, 4, 16, 32, 64, 128, 256             -1, -1, -1, -1, +1, -1, -1, -1, -1
======  ===========================================  ===========================================

The sequences are generated by the recursion

``A0(n) = B0(n) = delta(n)``,
``Ak(n) = Wk * A(k-1)(n) + B(k-1)(n - Dk)``,
``Bk(n) = Wk * A(k-1)(n) - B(k-1)(n - Dk)``,

with ``Ga = AK`` and ``Gb = BK`` over ``n = 0 .. N-1``.

6.2 Saturation
--------------

Each sample of the bank's stream is reduced to 3-bit I and Q by
``q = clip(x >>> 4, -4, 3)``.

6.3 Correlator
--------------

The correlator applies its stages in the order of ``D``, the first
delay at the 3-bit input, so that one structure gives both correlations:

``a0(n) = b0(n) = q(n)``,
``ak(n) = Wk * a(k-1)(n - Dk) + b(k-1)(n)``,
``bk(n) = Wk * a(k-1)(n - Dk) - b(k-1)(n)``.

The weight stands on the delayed branch. On the other branch the outputs
would carry the product of the weights, which is -1 at length 256. The
sign carried inside the stages is free, as long as ``a`` and ``b`` leave
the correlator with the sign above.

The outputs ``a = aK`` and ``b = bK`` are the correlations with Ga and
Gb, and peak at ``N * q`` on the last sample of a matching block:
``a(n) = sum(q(n - N + 1 + i) * Ga(i))`` and likewise for ``b``. Stage
``k`` keeps a delay line of the last ``Dk`` samples of ``a(k-1)``, at
``2 + k`` bits for I and Q each. The delay lines of the three lengths
hold 2,026, 4,586 and 10,218 registers. They advance only on the
stream's words, through their clock gates, and are neither reset nor
cleared.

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
estimator reports ``e = b1 + b2`` (19-bit signed I and Q). While
``commit_q`` or ``mask_q`` is set, ``acc``, ``b1`` and ``b2`` are zero.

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
derotator runs while it is set.

9.4 Inversion, decision and descriptor
--------------------------------------

In SELECTED, a periodic accepted peak of the winner whose value ``v``
gives ``Re(v * conj(value_h)) < 0`` marks the sign inversion at the end
of the STF. After the inversion, the first Gb hit of the winner is the
decision: ``commit_q`` is set, the state goes to TRACK and the
descriptor is sent.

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
periods without an accepted peak, as the modem asks. Releases 1.0 to
1.2 dropped it after 1,024 cycles, ten periods (section 21).

An arm command in the cycle of a decision wins, and no descriptor is
sent. A Gb hit in the cycle of the inversion does not decide. An
accepted peak or a decision in the cycle of a loss keeps the winner.
The descriptor is valid in the cycle after the decision. The decision
comes at least one Golay period after ``run_q`` rises, so ``time`` always
points into words already sent.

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
which ``STATUS[9]`` shows (release 1.3). The data word of a ``STATUS``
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
                                          ``STATUS`` read (release 1.3)
0x02     ``QUAL``      RW      3          [2:0] periodic peaks to qualify
0x03     ``TRACK``     RW      0x0100     [15:0] track length, 16 cycles
                                          a unit, 0 for no re-arm
0x04     ``PEAK``      RO      0          [12:0] metric of the winner's
                                          peak at the last selection,
                                          [15:13] its winner (release 1.1)
0x10+h   ``THRESH_h``  RW      0x0200     [12:0] threshold of hypothesis h
=======  ============  ======  =========  ==================================

A ``QUAL`` of 0 acts as 1. ``PEAK`` is new in release 1.1 (section 19).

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
the core by a few ring cycles. In release 1.1 the same word also carries
the metric of ``PEAK``, 21 bits in all.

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

A core reset alone clears the core's copy, the arbiter and the data
path. The node refuses core-bound writes and commands until ``core_up``
has risen and the reload has completed, then accepts them. ``refused_q``
is node state, so a core reset leaves it, and those refusals set it. A transfer
cut by the core reset is finished after it, because the request is a
level. The core is idle until armed.

A ring reset alone returns the register file to its defaults, clears
``refused_q``, drops any packet in progress, and after its release reloads the defaults into the
core with a stop command, so the core is idle until armed. After the
release, the first word that arrives is taken as a header.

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
``dm_det`` flag is high. The bound is 36 cycles for every hypothesis.

For H6 the peak falls in the S word that holds the block's last sample,
so the latency is exactly 11 cycles: one to ``afe_q``, nine to the event
register and one to the port. For the other hypotheses the peak
follows the half-band filters' group delay (5 S samples in stage 1, 5
P samples in stage 2) and the word phase, so the figure depends on where
the block ends within a word. The table below gives the range that the
reference model finds over 20 sample phases and 8 carrier phases.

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
before synthesis, and it is replaced by the measured size below. The
estimates came out low at both settings by a similar factor: about
82,000 estimated against 124,819 placed at four channels (run r05,
1.5 times), and about 40,000 estimated against 55,071 synthesized at
two channels (run r02, 1.4 times). The estimate was therefore off, not
the setting. The banks take most of the difference. Every scan-capable
ASAP7 flop has only an inverted output, and registers keep their
polarity for the equivalence proof, so 22,590 inverters stand at
register outputs, and the cleared bank registers each need a gate in
front of them. The whole sign-off runs at this size (run s03, 69
minutes at six cores).

The size by unit is given below for the synthesized netlist, the placed
block (run r05, also the placement of r06) and the routed block (run
r06). Cells without a name of the RTL (synthesized logic, repair and
hold buffers) are counted with the unit of the first named cell that
they drive, scan inputs included. The count is made by
``scripts/count_units.py`` (``make units``) from the DEF of each stage.

===================================  ===========  ========  ========
Unit                                 Synthesized  Placed    Routed
===================================  ===========  ========  ========
Banks H0 to H3                       29,789       30,564    32,265
Banks H4 and H5                      21,706       22,092    23,731
Bank H6                              17,571       17,863    20,060
Estimators H0 to H6                  15,040       15,506    15,556
Mode arbiter                         9,601        10,052    10,141
Derotator                            9,107        9,695     9,756
Splitter                             8,345        8,731     8,920
Lag memory logic                     5,998        6,165     6,781
Ring node, core configuration        1,535        1,566     1,588
Sample input, time base, resets      244          247       499
Output port logic                    123          154       154
Clock trees                          0            0         1,264
Scan enable tree                     0            1,146     1,146
Port buffers                         0            317       317
Tie cells                            2            721       721
Logic cells                          119,061      124,819   132,899
Lag memory macros                    8            8         8
Tap cells                            0            4,790     4,790
===================================  ===========  ========  ========

Layout adds 13,838 cells to the synthesized netlist. Among the cells
that it names are 6,796 hold buffers, 4,567 timing repair buffers,
1,180 slew repair buffers and 1,264 clock tree buffers, and some of
them replace synthesized cells. At ``CHANNELS`` = 2 the block
synthesizes to 55,071 cells (run r02), and its elaboration and
two-channel test stay in the project.

14.2 Outline
------------

The core is sized so that the scan-inserted cells, the tap cells and the
eight macros fill 66% of it, at an aspect ratio of 1.6:1. With flops
counted at the size of their scan twins, this gives a core of 250.3 by
156.3 um in 579 rows. The macro row is 8 x 8.36 um of macros, with a
channel of 18 um between the west core edge and the first macro and
34.3 um between pairs.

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

``afe_q`` reaches 428 endpoints and ``commit_q`` 8,706 (7,884 cleared
bank registers, 29 bank clock-gate enables, 8 lag memory write enables,
784 estimator registers and one arbiter register). Both are timed as
single-cycle paths with no exception.

15. Floorplan
=============

The core is a rectangle of 1.6:1 sized for 66% starting utilization
(section 14.2). Samples enter on the west edge, the demodulator is on the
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
released from its functional case analysis for that repair.

17. RTL freeze
==============

The RTL is frozen at commit 367c17b. The routed block and the whole
sign-off run were built from it, and none of their reports called for
a change to it. Every later change to ``rtl/`` names, in its commit, the
report, review item or failing test that asks for it, and is followed
by a new layout and a new sign-off run.

A change asked for as an ECO leaves ``rtl/``, the testbench, the
constraints and the flow scripts of the frozen release as they are, so
that ``make`` still rebuilds its database. The RTL, bench and model
changes are patches in ``eco/`` that make applies to a copy, and the
ECO is a scripted stage on the routed database of the release, with a
sign-off configuration of its own (section 19).

18. Release
===========

Release 1.0 is commit 04bd491. On a clean clone of it with an empty
build folder, ``make signoff`` gave SIGNOFF PASS and every own script
passed (run s05), and the sign-off's release run gave SIGNOFF PASS
(run s06). The hand-off views of the release were built in the same
clone.

Release 1.1 is commit 2e0c1bd, release 1.0 with ECO 1 (section 19). On
a clean clone of it with an empty build folder, ``make signoff`` rebuilt
both, gave SIGNOFF PASS for the block and for the ECO's configuration,
the second with the release bars, and every own script passed on both
(run s09). The hand-off views of release 1.1 were built and
checked at a two-instance top in the same clone.

19. ECO 1 (release 1.1)
=======================

19.1 Change
-----------

Release 1.1 adds the read-only ring register ``PEAK`` (interface 7.7)
as a functional ECO on the routed database of release 1.0. The RTL
change, in ``eco/rtl.patch``, is small. The arbiter registers the
metric of the winning key of its tournament in the cycle of the
selection, beside the winner and the mode. The status transfer word
grows from 8 to 21 bits, and the ring node loads the metric with
``STATUS[6:0]`` and answers reads of 0x04. Registers changed or added
by the patch are listed below, as the cone comparison found them in
the two synthesized netlists.

=======================================  =====  ========================================
Register                                 Bits   Reason
=======================================  =====  ========================================
``u_arbiter.peak``                       13     new, metric at the selection
``u_core_config.status_q``               13     widened by the metric
``u_ring_node.core_peak``                13     new, node copy of the metric
``u_ring_node.ring_out_data``            16     changed, read data and address decode
``u_arbiter.hyp[6]...u_tracker.metric``  13     kept now, read by ``PEAK``
bank H6 lane select ``ga_metric``        13     kept now, read by ``PEAK``
bank H6 threshold ``ga_metric``          60     kept now, read by ``PEAK``
=======================================  =====  ========================================

Hypothesis H6 is the only member of its class, so in release 1.0 its
metric was never compared and synthesis removed its metric registers.
``PEAK`` reads it after a quad selection, so the patched netlist keeps
them, with the metric logic of bank H6 in their cones.

19.2 Method
-----------

The ECO works on a copy of the 1.0 final database. Its start, the
1.0 final DEF, is copied aside with its checksum before the ECO stage
runs, and the sign-off's ``frozen`` check compares the result with it.

1. The patched RTL is synthesized by the release's own script and
   settings in a patched copy of the sources.
2. ``scripts/eco_cones.py`` compares the two synthesized netlists by
   register name. Flops that only the new netlist has are added. A flop
   whose fan-in reaches an added flop through logic is changed, with
   the other bits of its register. Their fan-in cones are taken whole
   from the new netlist, down to flops, ports, macros and clock gates.
   The routed result is proved equal to the new netlist afterwards.
3. The ECO stage (``flow/eco1_patch.tcl``) copies the cones in, rewires
   the changed flops and sweeps the cells that then drive nothing.
   New cells start at the centre of their connections and are
   legalized with every 1.0 cell locked. A cone input that taps a
   buffered net moves to the nearest buffer of the same tree.
4. Each new flop is a scan flop on the leaf net of the nearest 1.0
   flop of the same clock root (port or clock gate), and goes into the
   chain of its domain just ahead of the nearest flop, which is never
   a synchronizer's second stage.
5. Repair works on the new logic only: every 1.0 cell and every net
   between 1.0 cells alone is held, so 1.0 paths keep their gates and
   wires.
6. Nets whose pins changed lose their wires and are routed again,
   globally and in detail. Where the router stops on a pin without an
   access point, the wires of the nets it names are removed too and it
   runs again (``flow/eco1_routing.tcl``).
7. After extraction, ``flow/eco1_repair.tcl`` repairs hold and setup on
   the new paths and routes again. Fill, the final views and a trace
   of every scan chain from port to port follow (``flow/eco1_final.tcl``).

19.3 Margins and goals
----------------------

The 1.0 block has 9.5 ps of setup slack and 7.9 ps of hold slack on
the flow's extraction, the hold slack on bare scan hops. The repair
stage aims at 9 ps of setup, under 9.5 ps, so that only ECO paths are
taken on, and at 5 ps of hold, counting only ends that miss it, so
that 1.0 hops already above it get no padding. A first trial that
padded every hop to 10 ps added 2,084 hold buffers.

The goals of the ECO configuration come from the trial (run e01) and
the reason for each. The patch itself adds 1,293 cells (1,168 cone
cells and 125 flops), and repair adds buffers on the new paths and
hops, so 1,600 added cells leave room for repair alone. The dead cones
are fixed by the netlists (168 cells). No 1.0 cell may be resized or
moved. About 2,400 nets change pins, and the router moves some
neighbours, so up to 3,000 nets may be routed again.

19.4 Results
------------

The ECO block of release 1.1 is compared with release 1.0 below, from
the release run s09.

==================================  ==============  ==============
Figure                              1.0             1.1
==================================  ==============  ==============
Setup, func, SS                     +14.3 ps        +14.3 ps
Hold, both modes, FF                +7.95 ps        +5.5 ps
Clock slew, TT                      33.7 ps         40.8 ps
Routed logic cells                  132,899         134,210
Cells added / removed               n/a             1,479 / 168
Cells resized / moved               n/a             0 / 0
Nets routed again                   n/a             2,575
Power, TT, workload window          156.8 mW        157.0 mW
==================================  ==============  ==============

Hold lost 2.45 ps on a scan hop into a new flop of bank H6, and the
clock slew rose at a new flop of bank H6, whose leaf took several of
the new flops, since each new flop joins the leaf of its nearest 1.0
flop without regard to load. A later ECO should choose the least-loaded
of the nearest leaves.

20. Spare cells (release 1.2)
=============================

20.1 Purpose
------------

Release 1.2 adds spare gates and flops over the whole core of the
routed release 1.1 block, tied off, so that a functional fix found
after the base layers are made can be made in metal alone. The
function and the ports are those of release 1.1. The spares are added
as a second ECO on the routed 1.1 database (``flow/eco2_*.tcl``), with
the sign-off configuration ``golay_sync_eco2``.

20.2 Grid, count and reach
--------------------------

Spare cells stand in clusters. A register must lie within 30 um
(Manhattan) of the centre of a complete cluster, so that a fix can
reach every cell type that it needs with short wires. The core of
250.3 by 156.3 um (section 14.2) is divided into squares of about
25 um, and a cluster stands at the centre of each square.

=========================  ======================================  ===========
Item                       Derivation                              Value
=========================  ======================================  ===========
Columns                    250.3 um / 25 um, rounded               10
Rows                       156.3 um / 25 um, rounded               6
Pitch, x by y              250.3 / 10 and 156.3 / 6                25.0 x 26.1 um
Grid clusters              10 x 6                                  60
Reach before placement     half a pitch in x plus half in y        25.5 um
Allowance                  30 um less 25.5 um                      4.5 um
=========================  ======================================  ===========

The farthest point of a square from its cluster is the square's corner,
which lies 25.5 um from the clusters of the four squares that meet
there. Points nearer a core edge are nearer their cluster, because the
grid is centred on the core. The allowance of 4.5 um covers the
cluster's legalization and the moves beside the macros.

A grid point under a macro, or within 2 um of one, moves sideways to
the nearer point 3 um outside the macro's edge. In the macro row this
moves three points (r0c3, r0c5 and r0c7) by 1.1 to 3.0 um. In the
trial, skipping these points instead left registers beside the macros
32.7 um from the nearest cluster. A point in a channel narrower than
10 um would be skipped. The channels of this floorplan are 18 um and
34.3 um wide (section 14.2), so none is skipped.

Control fixes most often land in the mode arbiter, the core
configuration and the ring node, so each of these gets one more
cluster among its control registers: the registers of words of at most
eight bits (flags, states, modes, winners and short counts), 60 in the
arbiter, 22 in the configuration and 36 in the ring node; the wider
words are data, which a metal fix would not change. Most of the three
units' control registers share one region north of the macro row,
around (170, 118) um, so the three clusters are placed together: each at the
centre of a group of its own unit's control registers within 12 um,
at least 10 um from every other cluster so that each adds reach of its
own, with the sum of the three groups as large as can be. The
candidates are each unit's 40 largest groups clear of the grid
clusters and the macros. In trial e03 the arbiter cluster stands at
(171.6, 110.2) um with 31 of its control registers within 12 um, the
configuration cluster at (178.7, 122.2) with 8, and the ring cluster
at (169.7, 125.5) with 29. The first plan put each at the centre of all
its unit's registers, where the arbiter cluster was the nearest cluster
of none of its control registers (median distance 48.2 um, trial e02);
now it is the nearest of 34 of 60 (median 11.8 um), the configuration
cluster of 7 of 22 and the ring cluster of 23 of 36 (``make
eco2-reach``).

The region does not hold every control register. Eighteen of the
arbiter's 60 lie 43 to 178 um from its cluster, eleven of them in a
second group at x = 207 to 214 um, y = 12 to 59 um (``run_q``,
``mode``, ``desc_mode``, ``desc_hyp``, ``desc_valid``,
``cordic_start_q`` and ``log2n_q``), where the grid clusters serve
them. The word rule also leaves out the arbiter's wider control
counters (``loss_count_q``, ``track_left_q`` and the trackers' ``since``
counters, 4.6 to 27.7 um from the arbiter cluster) and takes in 12
synchronizer stages. The 10 um spacing holds at the intended points;
after legalization the ``ring`` cluster stands 8.0 um from ``r4c6``
(review table, J3 to J5).

That gives 63 clusters and 1,260 spare cells, 0.94% of the 134,210
logic cells of release 1.1. With them, the final utilization is under
the 75% bound of section 15 (70.07% at the release run of 1.2, run s12).

20.3 Cluster content
--------------------

The content of a cluster is taken from the cell mix of the design's own
control logic. The cell count (``make control-mix``) assigns 12,703
cells of release 1.1 to the arbiter, the core configuration and the
ring node. Inverters are 23.3% of them, scan flops 13.5%, AO32 12.8%,
AND2 12.1%, OR2 3.5%, buffers 3.2%, OAI22 3.2%, AO21 2.8%, XOR2 and
XNOR2 2.6%, OA21 1.5%, NAND2 1.1% and NOR2 1.0%. Full adders and
majority gates (3.5%) serve the arbiter's arithmetic, and a metal fix
of arithmetic would not be made from spares, so they are left out.
The 18 gates and flops of a cluster follow these shares, with NAND2
and NOR2 added as the universal two-input gates. The buffers are
BUFx2, the cell that hold repair uses in this block. Each cluster
holds the cells below.

=========  ===================  =====  ==========================================
Kind       Cell                 Count  Use
=========  ===================  =====  ==========================================
``tielo``  ``TIELOx1``          2      ties for the cluster's inputs
``inv``    ``INVx1``            4      inversions, polarity of a fix
``buf``    ``BUFx2``            2      drive, or delay on a hold path
``nand2``  ``NAND2x1``          1      any function, with the inverters
``nor2``   ``NOR2x1``           1      any function, with the inverters
``and2``   ``AND2x2``           2      gating terms
``or2``    ``OR2x2``            1      set and merge terms
``xor2``   ``XOR2x1``           1      compare and parity
``ao21``   ``AO21x1``           1      set term, part of a hold mux
``ao32``   ``AO32x1``           1      select of two terms
``oai22``  ``OAI22x1``          1      inverted select
``oa21``   ``OA21x2``           1      gated set
``flop``   ``SDFHx1``           2      new state bit
=========  ===================  =====  ==========================================

Every spare is LVT. Fixes land on 710 ps paths, and a metal-only fix
can't change a cell's threshold, so the spares take the faster of the
two flavours that the control logic mostly uses (R 6,819, L 3,780,
SL 2,104 cells). In the worked case below the RVT OR2 left 14.4 ps of
setup slack and the LVT one 37.1 ps. The SLVT share is unchanged.

Each spare is named ``spare_<cluster>_<kind>_<index>``, where the
cluster is ``r<row>c<column>`` for a grid cluster, counted from the
south-west corner, or ``arbiter``, ``config`` or ``ring``. A later ECO
and the sign-off's ``[frozen]`` exceptions find them by that prefix.

20.4 Tie-offs
-------------

Every spare input goes to one of the two tie cells of its cluster,
taken in turn, so each tie cell drives 17 or 18 inputs within the
cluster. Every output is left open. The gates and ties carry
``dont_touch``, so that no repair or buffer removal sizes, moves or
sweeps them. A fix first clears the attribute of the spares that it
takes.

20.5 Spare flops
----------------

The two spare flops of a cluster are clocked, since a flop with a tied
clock would be an unconstrained endpoint and a metal-only fix can't add
a clock buffer. Each is put on an ungated leaf of its domain, so that
it can serve any register. The ring cluster's flops run on
``ring_clk`` and the others on ``core_clk``.

A new state bit with a load enable needs D = d·en + q·!en, and the
flop gives QN only. It takes the AO32 and two inverters, or the AO21,
an AND2 and an inverter, and a synchronous clear one gate more, since
the flop has no reset. One AO21 alone can set the bit but never clear
it. A cluster therefore makes one loadable state bit from its own
cells, and its second takes gates from a neighbouring cluster. The
flop should come from the cluster nearest its inputs and each gate
from the cluster nearest the register that it drives (section 20.7).

A spare flop adds its clock pin and wire to its leaf, which moves the
clock of every 1.1 sink on that leaf: by up to 3.8 ps at SS and 2.3 ps
at FF with one spare on a leaf, and 4.3 ps with up to four (trials e02
and e03). So each leaf takes at most one spare flop, and only a leaf
whose sinks keep margin on the 1.1 extraction: the paths launched from
them have at least 30 ps of setup, and the paths into them, scan hops
included, at least 10 ps of hold, since a later clock costs the first
and the second. Memories on the leaf count as sinks. The worst paths of
the block (7.5 ps of setup and 6.8 ps of hold on the flow's extraction)
then keep their clock. Of the leaves that qualify and whose driver lies
within 20 um of the flop, the one with the fewest sinks is taken, the
nearest on a tie, and 40 um if none is found; the stage stops if none
is found then. This replaces the nearest-leaf rule of ECO 1 (section
19.4), which put several flops on one leaf and raised the worst clock
slew. In trial e03, 126 leaves of the 515 ungated ones take one spare
each, the farthest 35.7 um from its flop.

The spare flops are on the scan chains with D tied low, so that every
flop stays on a chain and a spare that a fix takes is already tested.
SE comes from the enable net of the nearest flop of its domain. The
flops join the chains in segments, so that few 1.1 flops have their
scan input rewired. The grid clusters are taken in blocks of two by
two squares, each block in a loop round its centre so that the segment
ends near where it starts, and the arbiter and configuration clusters
join the nearest block. There are 16 segments (15 blocks and the ring
cluster), so 16 flops of 1.1 have a new scan input. The stage lists
them in ``build/eco2/flow/1_spares_rewired.txt`` for the ``[frozen]``
exceptions.

A segment goes in just ahead of a 1.1 flop and takes over its scan
input net, so the wire to the segment's first spare hangs on that net.
Where the net carries scan alone (it is driven by a hold buffer or an
inverter of a scan hop and its only loads are scan inputs; 4,907 of
the core_clk flops have one), that wire loads no functional path. Those flops are
the insertion points. A net that a flop also uses is taken only if its
driver has 100 ps of setup slack, and counts 60 um longer than it is.
A synchronizer's stages are never taken. Of the points of its domain,
the segment takes the one with the shortest wire from the net's driver
to the first spare plus from the last spare to the insertion flop,
with the loop started at whichever of its clusters gives that. In
trial e03 the 15 core_clk segments go in on scan-only nets with 12.1
to 28.0 um of scan wire, and the ring segment on a shared net whose
driver has over 100 ps of slack, with 3.6 um. Twelve of the 15
core_clk heads hang on hold buffers and three on inverters, one of
which is fed from the port ``scan_in[30]``, whose hold fell from 20.1
to 8.2 ps on the flow's extraction. The first plan took the
nearest flop, and its segments loaded functional nets with 11 to 14 um
of wire, which cost up to 10.3 ps of setup on 1.1 paths (trial e02).

Both rules are checked on the routed result (``make eco2-endpoints``).
Every 1.1 register or port with under 30 ps of setup at SS, or under
10 ps of hold at FF, on the flow's extraction may lose at most 2 ps of
that slack, into its data pin, into its scan input or out of its
output. The worst slack of each of those kinds over the whole block,
the spares' own scan hops included, may fall by at most 2 ps. The 2 ps
allow for the router's moves of neighbouring wires, which touch paths
that the stage does not. The clock arrival of every 1.1 register is
compared as well, and its largest moves are listed without a bar.

Hold repair takes the new hops to 5 ps on the flow's extraction, which
is under the 6.75 ps of the 1.1 block's worst hold. The worst hold of
1.2 is therefore a spare hop, 5.34 ps on the flow's extraction and
4.4 ps at sign-off (run s11), 1.4 and 1.1 ps under 1.1, within the
2 ps. The worst of these hops joins two spares on leaves of different
branches. A repair margin of 8 ps on the new hops, about 13 more
buffers by the hop slacks, would take it back; it was not run, and is
left to a later ECO (review table, J2).

20.6 Method
-----------

The ECO works on a copy of the 1.1 final database. Its start, the 1.1
final DEF, is copied aside with its checksum before the stage runs.

1. ``flow/eco2_spares.tcl`` removes the fillers, creates the clusters
   at their points and legalizes them with every 1.1 cell locked, ties
   the inputs, puts the flops on their leaves and segments, and routes
   the nets whose pins changed incrementally, with the pin-access
   fallback of ECO 1.
2. ``flow/eco2_repair.tcl`` extracts the wires and repairs hold on the
   new scan hops to 5 ps, counting only ends that miss it, with every
   1.1 cell and every net between 1.1 cells held. The spares add no
   functional path, so setup is not repaired.
3. ``flow/eco2_final.tcl`` fills the rows, times the trees again,
   traces every chain from port to port and writes the final views.

20.7 Worked fix
---------------

A plausible control fix is one more term on the arm decode of the core
configuration: an arm command that arrives before any configuration
has been loaded is ignored (``cmd_arm`` = ``taken_q`` and the command
is ARM and ``cfg_loaded``). The arbiter already gates its arm with
``cfg_loaded`` (``arm = cfg_loaded && ...``, section 10.5), so this edit
does not change the function. It is kept as timing evidence of a
one-gate fix only. The routed fixes of release 1.3, which do change
the function, are in section 21. In the 1.1 netlist the OR3 ``_155479_`` of
the decode gives the inverse of ``cmd_arm`` to three gate inputs. The
fix takes the OR2 of the ``config`` cluster, feeds it the OR3's output
and the QN of ``cfg_loaded``, and moves the three loads to its output.
The OR3 is left open. ``scripts/spare_fix_case.tcl`` makes the edit on
a copy of the 1.2 database in memory and times it (trial e03; the
figures of the first plan, trial e02, are in brackets).

==============================  ==================
Item                            Value
==============================  ==================
Cluster                         ``config``
Spare to the OR3                9.7 um (16.1)
Spare to ``cfg_loaded``         11.9 um (16.6)
Spare to its three loads        9.8 to 10.3 um (16.5 to 16.6)
Setup at SS before the fix      +115.9 ps (+117.5)
Setup at SS after the fix       +46.8 ps (+37.1)
Hold at FF after the fix        +90.8 ps (+95.5)
==============================  ==================

The slack after the fix is the extracted slack before it plus the
change that placement estimates give. Setup loses 69 ps, because the
loaded flag now starts the arm decode's long path into the arbiter's
trackers, with the OR2 driving about 20 um of new wire, and it closes
with 47 ps. Hold only gains. The case was not timed with a cluster at
the full reach of 30 um, which would add wire on both sides of the
OR2, and it was timed on placement estimates only, with no routing of
the edit; the arbiter cases below are routed.

The arbiter, where fixes are most expected, has tighter paths, so it
is worked as well, routed. ``make spare-arbiter-case`` gates the D
input of three of its control registers at once, each with the QN of
the nearest other control register, through the nearest spare AND2,
on a copy of the 1.2 database in memory. It routes the edit
incrementally, extracts it and compares the worst slack into each D
pin with that of 1.2 on its own extraction (trial e03).

=====================  ================  ===========  =============  =============
Register               Spare             Wire to the  Setup at SS    Hold
                                         register     before, after  before, after
=====================  ================  ===========  =============  =============
``winner[0]``          ``arbiter`` AND2  5.4 um       +12.1, -17.9   +88.1, +49.7
``commit_q``           ``r3c5`` AND2     13.0 um      +73.1, +38.8   +76.1, +58.6
``state[0]``           ``arbiter`` AND2  3.3 um       +103.1, +76.1  +79.9, +36.8
=====================  ================  ===========  =============  =============

After the three edits the block's worst setup at SS is -17.9 ps, at
``winner[0]`` alone (total -17.9 ps), and its hold is unchanged.

A one-gate fix at a register's D input costs 27 to 34 ps of setup
routed, with the spare 3 to 13 um away, and a wire back to the D
driver of up to 49 um in the case of ``commit_q``. Hold falls by 17.5
to 43.1 ps, because the new term comes from a nearby register, and
keeps at least 36.8 ps. So a spare gate can be put in front of a
register whose D pin has at least about 35 ps of setup slack. Of the
118 control registers of the three units, five have less on 1.2
(``make eco2-endpoints``, slow corner): ``winner[0]`` (12.1 ps),
``winner[1]`` (23.5 ps), ``winner_hot_q[0]`` (23.6 ps),
``winner_hot_q[2]`` (28.2 ps) and ``winner_hot_q[1]`` (29.0 ps), all
in the arbiter's winner select. Spares can't serve a fix there as one
more gate at the register: such a fix has to take its term further up
the cone, where the paths have slack, or wait for a base-layer
change.

A fix of several cells has to choose its spares by where their nets
run. In a case of the review of the change (a new state bit that
clears ``run_q``, in the arbiter's second group, from a flop, an AO32,
two inverters and an AND2), all spares from the arbiter cluster left
``run_q`` at -78.2 ps, and all from the grid cluster beside ``run_q``
drove 130 um of new wire from ``track_on_q`` and broke 3.3 ns of
total slack. With the flop and its gates at the arbiter cluster, near
their inputs, and the AND2 from the grid cluster 14 um from ``run_q``,
it closed at +37.9 ps with the block's worst slack unchanged (review
table, J3). So a new flop takes the cluster nearest its inputs, each
gate the cluster nearest the register that it drives, and a term's net
takes a long wire only where its driver has the slack for it. A fix
is to be judged on the whole block and not only at its own register.

20.8 Goals
----------

The goals of the ECO 2 configuration come from the trial (run e03) and
the reason for each. The plan fixes the spares at 1,260 cells, and hold
repair may add at most one buffer on each of the 142 new scan hops (126
spare flops and 16 rewired flops of 1.1), so at most 1,402 cells are
added. The trial added 1,290, with 30 hold buffers. Spares take the
place of fillers only, which are not logic cells, so no cell is
removed, and every 1.1 cell is locked, so none is resized or moved. The
stage routes the 480 nets whose pins changed, and hold repair and the
router's moves of neighbours add others, 648 nets in all in the trial,
so up to 780 nets may be routed again, a fifth over the trial as for
ECO 1.

21. Metal fix (release 1.3)
===========================

21.1 Change
-----------

Release 1.3 makes two changes to the function with the spares of
release 1.2 and metal alone: the arbiter loses a winner after 2,048
cycles without an accepted peak, where it took 1,024 (sections 9.4 and
9.5), and the ring node keeps ``refused_q``, shown as ``STATUS[9]``
(sections 10.2 to 10.6). Each adds one register. The fix is made on the
routed 1.2 database with the sign-off configuration
``golay_sync_eco3``: no cell is added, removed, moved or resized, the
fillers stay, and only metal and via layers change.

21.2 Method
-----------

The RTL, bench and model changes are patches on those of ECO 1, and the
patched RTL is synthesized with the script of 1.1. That netlist is the
reference of the sign-off's ``equiv`` check. The cone search of ECO 1
on the 1.1 and 1.3 netlists finds two added registers (``make
eco3-cones``) and 534 changed ones, since the loss term reaches the
trackers, the estimators' abort and the state, and bit 9 of the read
data reaches every bit of the ring output. No spare map can copy those
cones, so each change is stated at the nets of the 1.2 netlist: one
spare flop for the new register and a few gates that redrive the nets
whose function changes.

1. The 1.2 final DEF is copied aside with its checksum.
2. ``flow/eco3_map.tcl`` finds each 1.2 net of the map by name and
   checks it by the cell that drives it and a register within four
   gates behind it, takes the spares named below off their tie cells,
   connects them and moves the loads. A spare gate must carry
   ``dont_touch`` and a spare flop a tied D, or the stage stops. Each
   net whose pins changed loses its wire, and a net with wiring above
   M4 stops the stage, because routing it again would change those
   masks.
3. ``flow/eco3_route.tcl`` reads the patched DEF in a scratch session,
   makes every other net special with its wires and vias as special
   shapes, and routes the changed nets on M2 to M4. A router violation
   stops the stage. ``scripts/splice_def.py`` copies their wiring and
   the router's new vias into the patched DEF, and
   ``flow/eco3_splice.tcl`` reads it back and gives the spares that are
   still free their ``dont_touch`` again.
4. ``flow/eco3_final.tcl`` checks the placement, the supply and the
   routing, traces the 33 chains and writes the final views with the
   paths of the fix.

No hold or setup repair runs: both changes close by the choice of
spares (section 21.5).

21.3 Loss timeout
-----------------

The loss counter of 1.2 is ten bits wide and counts in SELECTED. Two
copies of the loss term use its compare: the term of release 1.0, an
OR4 whose inputs are ``count != 1023``, the state, the winner's peak
and the commands, and the term that ECO 1 copied into the trackers'
clear, whose compare is a separate OR5. The new top bit gates both. Its
flop is loaded as the ten low bits are, from the counter's own step
term (SELECTED and no clear) and hold term (not SELECTED and no clear),
so it clears with them on a selection, a winner peak or a reset:

``loss_half_q <= reset_n & (step & (loss_half_q | count == 1023) | hold & loss_half_q)``

Its QN then joins the OR4 at its input from the decoded stop command,
which has 166 ps of setup slack in 1.2 against 44 ps at the compare
input. The OR4's inputs are all ORed into the inverse of the loss, so
any of them can take the bit. It joins ECO 1's compare through an
AO21. The 1.2 nets of the change are listed below.

====================  ================  ==========================================
Role                  1.2 net           Use in the fix
====================  ================  ==========================================
``count_step``        ``_128100_``      read: count in SELECTED
``count_hold``        ``_128101_``      read: hold outside SELECTED
``count_not_last``    ``_096935_``      read: low bits not at 1,023
``core_running``      ``net9555``       read: core reset released
``stop_command``      ``_055214_``      redriven at ``_196331_/D`` through OR2
``copy_not_last``     ``eco1_n236_Y``   redriven at ``eco1_c238/A`` through AO21
====================  ================  ==========================================

The spares below make the change, all in the ``arbiter`` cluster. It
is the cluster nearest the flop's inputs (the counter and its step and
hold gates, 1 to 5 um away) and nearest the two gates that it drives,
as section 20.7 asks.

==========================  ==========================================
Spare                       Function
==========================  ==========================================
``spare_arbiter_flop_0``    ``loss_half_q``
``spare_arbiter_nand2_0``   bit or count at 1,023 (QN, ``count_not_last``)
``spare_arbiter_inv_0``     bit, from QN
``spare_arbiter_and2_0``    bit and core running
``spare_arbiter_ao32_0``    D: step term or hold term
``spare_arbiter_or2_0``     loss term of 1.0 gated by the bit
``spare_arbiter_ao21_0``    compare of ECO 1 gated by the bit
==========================  ==========================================

21.4 Refusal flag
-----------------

``refused_q`` is set when the reply status of an executed header is 1,
cleared when the data word of a read hit meets the ``STATUS`` address,
and cleared by the ring reset. The node's data term for bit 9 of its
output register then takes the flag in that cycle:

``refused_q <= refusal | ring_running & refused_q & !status_read``

The ``ring`` cluster stands 18 to 20 um below the node's header and
output logic, and the nets of that logic that run near it (the read
data term, the ring reset) are long and routed up to M7. Taking them
would change M5 to M7, so the gates come from the grid cluster
``r5c6``, 5 to 8 um from the header logic and the output register's
data term, and read only nets that run on M4 or below. The flop has to
be on ``ring_clk``, so it is the ring cluster's ``spare_ring_flop_0``,
whose D is on the cluster's tie net that runs on M4. The clear reads a
valid word from the D net of ``ring_out_valid`` (valid out of reset),
since the node's own data-word term runs on M5.

====================  ================  ==========================================
Role                  1.2 net           Use in the fix
====================  ================  ==========================================
``status_address``    ``eco1_n901_Y``   read: ``addr_q`` is ``STATUS``
``data_next_n``       ``_043022_``      read: QN of ``data_next``
``read_hit_n``        ``_043023_``      read: QN of ``read_hit``
``word_running``      ``_081962_``      read: valid word out of reset
``refusal_status``    ``eco1_n1129_Y``  read: status 1 at an executed header
``header_execute``    ``eco1_n1009_Y``  read: executed header out of reset
``ring_running``      ``eco1_n843_Y``   read: ring reset released
``data_term``         ``eco1_n1166_Y``  redriven at ``eco1_c1167/C`` through AO21
====================  ================  ==========================================

==========================  ==========================================
Spare                       Function
==========================  ==========================================
``spare_ring_flop_0``       ``refused_q``
``spare_r5c6_inv_1``        flag, from QN
``spare_r5c6_nor2_0``       read hit and data word expected
``spare_r5c6_and2_0``       read data word out of reset
``spare_r5c6_and2_1``       ``STATUS`` read
``spare_r5c6_inv_3``        no ``STATUS`` read
``spare_r5c6_ao32_0``       D: refusal or kept flag
``spare_r5c6_ao21_0``       data term of bit 9 with the flag
==========================  ==========================================

21.5 Wires and slack
--------------------

The new nets are 0.3 to 5.6 um long in the arbiter and 0.9 to 27.0 um
at the ring node, where the flop's D and QN nets cross the 20 um to
``r5c6`` (``fix_nets.rpt`` of the final stage). The paths of the fix on
the flow's extraction of trial e05 are listed below (``fix_paths.rpt``
and ``make eco3-endpoints``). The core-clock paths through the new gates
keep at least 91.6 ps of setup and 26.4 ps of hold, so none is near
the block's worst (+7.35 ps setup, +5.34 ps hold on the same
extraction), and no hold repair was needed. Every ring path has over
5 ns of setup.

================================================  ===========  ==========
Path                                              Setup, SS    Hold, FF
================================================  ===========  ==========
into ``loss_half_q`` (``spare_arbiter_flop_0``)   +104.7 ps    +48.0 ps
``loss_half_q`` to the trackers                   +164.7 ps    +87.8 ps
through the OR2 (loss term of 1.0)                +124.5 ps    +87.8 ps
through the AO21 (compare of ECO 1)               +91.6 ps     +90.4 ps
scan hop into ``loss_half_q`` (as in 1.2)         n/a          +8.8 ps
scan hop out of ``loss_half_q``                   n/a          +26.4 ps
into ``refused_q`` (``spare_ring_flop_0``)        +5,534.8 ps  +69.2 ps
``refused_q`` to ``ring_out_data[9]``             +9,718.3 ps  +70.8 ps
scan hops into and out of ``refused_q``           n/a          +22.6 ps,
                                                               +23.2 ps
================================================  ===========  ==========

At sign-off (run s13, the sign-off's own extraction and timing with 5%
OCV) the paths of the fix are as listed below, from its per-endpoint
report and, for the paths through the new gates, from the flow's timing
on the sign-off's parasitics (``make eco3-fix-signoff``).

================================================  ===========  ==========
Path                                              Setup, SS    Hold, FF
================================================  ===========  ==========
into ``loss_half_q``                              +115.7 ps    +47.2 ps
through the OR2 (loss term of 1.0)                +131.5 ps    +87.3 ps
through the AO21 (compare of ECO 1)               +101.3 ps    +89.2 ps
scan hop into ``loss_half_q`` (as in 1.2)         n/a          +8.0 ps
scan hop out of ``loss_half_q``                   n/a          +26.7 ps
into ``refused_q``                                +5,550.5 ps  +66.8 ps
through the AO21 into ``ring_out_data[9]``        +5,534.0 ps  +67.4 ps
scan hops into and out of ``refused_q``           n/a          +21.9 ps,
                                                               +22.4 ps
================================================  ===========  ==========

The 1.2 paths through the nets that the fix routed again lose setup
where a net gains a load and wire. The worst of them, the loss
compare into the OR4 through ``_096935_``, goes from +43.8 to +32.1 ps,
the counter's step and hold terms lose 9 to 10 ps, and the block's
worst setup goes from +7.46 to +7.35 ps. No register of 1.2 with under
30 ps of setup or 10 ps of hold loses more than 1.0 ps.

The fix's wires keep the non-default spacing of the clock trunks that
run on M1 to M4: the scratch session widens the held clock wires by the
rule's extra spacing, and the final stage measures it (``eco3:`` lines
of its log). In trial e04, routed without the widening, four nets ran
24 nm beside a core clock trunk on M4, where the rule asks 48 nm
(review table, L1).

21.6 Masks and goals
--------------------

The fix changes M1 to M4 and V1 to V3 (``make eco3-masks``), 9.6 um2
of XOR area in all, and leaves V4 to M9 as they are, which the
``[frozen]`` table holds. The stage routes again only the nets whose
pins changed, 34 in trials e04 and e05: 13 new nets, the QN nets of the two
taken flops, 5 tie nets and 14 nets of 1.2 that the fix reads or
redrives. Every other net keeps its wiring, so the goal of
``nets_rerouted`` is the trial's 34, and those of cells added, removed,
resized and moved are 0.

The whole sign-off of ``golay_sync_eco3`` on trial e05 gave SIGNOFF
PASS, with ``frozen`` and the goals judged (run s13): setup at SS
+14.26 ps and hold at FF +4.36 ps, equal to release 1.2 (run s11), and
power 157.42 mW. The release run of 1.3 (run s14, commit 098d278)
signed off all four levels from a clean clone, ECO 3 under the
release bars, with the same figures and the checksums of trial e05.
