.. ====================================================================
.. interface.rst
.. Ports, registers and their timing
.. ====================================================================

=============================
golay_sync: interface
=============================

1. Design
=========

``golay_sync`` takes the four-channel AFE capture on a valid-only input
bus, searches it for the short training field, and sends the derotated
winning stream with a mode and timing descriptor to the demodulator. It
is configured and observed over the chip's register ring. The AFE and
demodulator ports run on ``core_clk`` (710 ps), the ring ports on
``ring_clk`` (10 ns), and the two clocks are asynchronous. Figures are
given for ``CHANNELS`` = 4 unless stated otherwise.

This description is of release 2.2. Against release 2.1, the ports
behave differently in the case below.

==============================  ==================================  ================================
Case                            Release 2.1                         Release 2.2
==============================  ==================================  ================================
Short training field whose      a -Ga block that peaks one sample   one inversion, at the -Ga
chips fall between the          off the period can be missed, and   block, and the decision on the
samples of the bank's stream    the preamble then gets no decision  -Gb block, with
(a sub-band preamble captured   (10 of 48 preambles half a chip     ``dm_desc_time`` within one
at any chip timing)             off, in the model's self-test);     sample of the first sample of
                                false inversions can come inside    the channel estimation field
                                the training field                  (section 5.2)
==============================  ==================================  ================================

Every bank removes the standard's pi/2 chip rotation, so a preamble
sent with it reaches the full peak metric of ``N * q`` on the last
sample of each block, and ``dm_desc_time`` is the index of the first
sample of the channel estimation field (section 4.1). A preamble sent
without the rotation reaches a third to a half of that metric, in two
peaks 8 samples either side of each block's end.

2. Ports
========

The ports are listed below. Apart from the clocks and resets, they are
synchronous to the clock in the fourth column.

===================  ===  =====  =====  ==================================================
Port                 Dir  Width  Clock  Function
===================  ===  =====  =====  ==================================================
``core_clk``         in   1             core clock, 710 ps
``core_rst_n``       in   1             core reset, asynchronous, active low
``afe_valid``        in   1      core   input word valid
``afe_data``         in   80     core   5 samples, lane ``l`` in bits ``16l+15:16l`` as
                                        ``{Q[7:0], I[7:0]}``, lane 0 earliest
``dm_valid``         out  1      core   output word valid
``dm_data``          out  80     core   5 derotated samples, lanes as ``afe_data``
``dm_desc_valid``    out  1      core   descriptor valid, one cycle
``dm_desc_mode``     out  2      core   0 single channel, 1 bonded pair, 2 bonded quad
``dm_desc_hyp``      out  3      core   winning hypothesis
``dm_desc_time``     out  16     core   output sample index of the first channel
                                        estimation field sample
``dm_desc_freq``     out  24     core   frequency word in use
``dm_det``           out  7      core   Ga detection flag of each hypothesis
                                        (``2 * CHANNELS - 1`` bits)
``ring_clk``         in   1             ring clock, 10 ns
``ring_rst_n``       in   1             ring reset, asynchronous, active low
``ring_in_valid``    in   1      ring   ring input word valid
``ring_in_data``     in   16     ring   ring input word
``ring_out_valid``   out  1      ring   ring output word valid
``ring_out_data``    out  16     ring   ring output word
``scan_en``          in   1      both   scan shift enable, low in functional use
``scan_in``          in   33     both   chain inputs, 0 to 31 on ``core_clk``, 32 on
                                        ``ring_clk``
``scan_out``         out  33     both   chain outputs, as ``scan_in``
===================  ===  =====  =====  ==================================================

Samples are two's complement. ``dm_data`` carries no meaning while
``dm_valid`` is low, except after a core reset (section 3.2), and
``ring_out_data`` none while ``ring_out_valid`` is low. The chains are
stitched after placement, so ``scan_out`` is low in RTL simulation.

3. Resets
=========

3.1 Reset edges
---------------

Each reset input is sampled by a two-stage synchronizer in its
domain, and the synchronized reset is a synchronous reset of all
registers of that domain. A reset must last at least three cycles of its
domain's clock, with the clock running.

Edges are numbered on the domain's clock, and cycle ``n`` is the cycle
that begins with edge ``n``. The edges below define the reset timing.

============  =====================================================================
Edge          Definition
============  =====================================================================
``A``         second rising edge after the reset input falls, from which the
              synchronized reset is high
``A+1``       first edge at which registers take their reset values
``R``         second rising edge after the reset input rises, the last edge at
              which registers take their reset values, from which the
              synchronized reset is low
============  =====================================================================

Register outputs therefore hold their reset values in cycles ``A+1`` to
``R``. An input sampled at edge ``A`` or earlier is processed as usual,
and cycle ``R`` is the first cycle in which a port accepts a transfer.

At power-on the ring node's registers are unknown until the ring reset
reaches its edge ``A+1``, and the core's configuration receiver samples
the node's request from its own edge ``R``. The core reset must
therefore end only after the ring reset has reached ``A+1`` with both
clocks running, or the core can take a transfer of unknown content
before the reload of section 7.5 replaces it. Both resets asserted
together at power-on and held for three ring cycles meet this. Later
resets of either domain alone need no order, because the other domain's
registers are known by then.

3.2 Core reset at the core ports
--------------------------------

The table below gives the AFE and demodulator ports around a core
reset. ``tick`` is 0 in cycle ``R`` (section 4.2).

=====================  ==================================  =====================================
Edges or cycles        AFE input                           Demodulator output
=====================  ==================================  =====================================
up to ``A``            ``afe_q`` takes words as usual      as usual
``A+1`` to ``R``       ``afe_q`` takes zeros,              ``dm_valid``, ``dm_desc_valid`` and
                       ``afe_data`` is ignored             ``dm_det`` low, ``dm_data`` and
                                                           ``dm_desc_*`` zero
cycle ``R``            the word driven now is taken at     low, and low after it until search
                       ``R+1`` as S word 1                 is armed (section 6)
=====================  ==================================  =====================================

``dm_data`` stays zero after the release up to and including the cycle
with ``tick`` = 9. The winner is H0 after a reset, its stream is zero in
cycle ``R``, and a stream word takes 9 cycles to reach ``dm_data``
(section 5.1). From ``tick`` = 10 on, ``dm_data`` carries no meaning
while ``dm_valid`` is low, even before the first output word.

The arbiter is in IDLE with ``commit_q`` set from cycle ``A+1`` on, and
stays there until armed.

3.3 Ring reset at the ring ports
--------------------------------

The ring ports around a ring reset are given below.

=====================  ======================================================================
Edges or cycles        Ring ports
=====================  ======================================================================
up to ``A``            words are forwarded and executed as usual, so the word sampled at
                       ``A`` leaves in cycle ``A``
``A+1`` to ``R``       words on ``ring_in`` are dropped, ``ring_out_valid`` is low, the
                       register file holds its reset values
cycle ``R``            the first word driven from here on is taken as a header
=====================  ======================================================================

4. AFE input
============

4.1 Protocol
------------

The AFE bus carries a valid and no ready, and the block never stalls it.
At ``CHANNELS`` = 4 a word can arrive in each cycle. The input register
``afe_q`` takes ``afe_data`` when ``afe_valid`` is high and zero
otherwise. A cycle without a valid word therefore enters as a
word of zeros, and the block's time base does not stop.

At ``CHANNELS`` = 2 the AFE sends one word every second cycle, with any
phase against ``tick``. A valid word is held in ``afe_q`` until the next
S strobe (even ``tick``). A word that is not replaced is presented at
that strobe only, and a strobe with no word since the previous one
presents zeros. A second valid word before the same strobe replaces
the first.

IEEE 802.11ad-2012 sends the short training field of its directional
multi-gigabit preamble, like the rest of a single-carrier burst, with
each chip rotated by pi/2 from the one before. ``afe_data`` carries the
capture as received, with the rotation in it. Each bank removes the
rotation from its own stream ahead of the saturation (specification,
section 6.2), so a Ga or Gb block reaches its full peak metric on its
last sample, and ``dm_desc_time`` points at the first sample of the
channel estimation field. A preamble sent without the rotation reaches
between a third and a half of the peak metric, in two peaks 8 samples
either side of the block's end.

The lag memories, the estimators and the derotator take the stream with
the rotation in it, so ``dm_data`` carries the chip rotation, which the
demodulator removes. The preamble ahead of the channel estimation field
holds a multiple of 4 chips, so output sample ``i`` carries the factor
``j^(i - dm_desc_time)`` beside the carrier's own phase.

4.2 Word index
--------------

The core counts cycles in ``tick``, which is 0 in the first cycle after
the synchronized core reset is released (cycle ``R``) and increases by
one each cycle. S word ``t`` is the word in ``afe_q`` in the cycle
with ``tick`` = ``t``. It holds S samples ``5t`` to ``5t+4``, lane 0
first. At ``CHANNELS`` = 4 it is the word driven on ``afe_data`` in
cycle ``t - 1``, and S word 0 is always zero. At ``CHANNELS`` = 2, S
word ``w`` is presented at ``tick`` = ``2w`` and holds the last valid
AFE word of ticks ``2w - 2`` and ``2w - 1``, or zeros.

5. Demodulator output
=====================

5.1 Sample words
----------------

Each stream word reaches its bank, lag memory and estimator in a fixed
arrival cycle ``c``. S word ``t`` arrives in cycle ``t``, P word ``u``
in cycle ``2u + 4`` and C word ``v`` in cycle ``4v + 9``.

The derotator sends the winner's stream while ``run_q`` is set. A word
of the winner that arrives in cycle ``c`` reaches the derotator in
cycle ``c + 4``. If ``run_q`` is set in that cycle, the word leaves on
``dm_data`` with ``dm_valid`` in cycle ``c + 9``. Each input word gives
one output word.

The output rate depends on the winner, as listed below.

==============  ====  ======  ==========================  ================  =========
Winner          Mode  Stream  ``dm_valid`` in cycles      Words per cycle   Rate
==============  ====  ======  ==========================  ================  =========
H0 to H3        0     C       ``tick`` = ``4v + 18``      1 in 4            1.76 Gsps
H4, H5          1     P       ``tick`` = ``2u + 13``      1 in 2            3.52 Gsps
H6              2     S       every cycle                 1                 7.04 Gsps
==============  ====  ======  ==========================  ================  =========

At ``CHANNELS`` = 2, C word ``v`` arrives in cycle ``4v + 5`` and S word
``w`` in cycle ``2w``. The winners H0 and H1 then give mode 0 with
``dm_valid`` at ``tick`` = ``4v + 14``, and H2 gives mode 1 with
``dm_valid`` at ``tick`` = ``2w + 9``.

``run_q`` is set 21 cycles after the selection (from ``c + 22`` for a
selection in cycle ``c``) and stays set through SELECTED and TRACK. An
arm, a stop or a loss before then cancels it. An arm, a stop or a loss
in cycle ``c`` clears it from ``c + 1``. Words that reached the
derotator by cycle ``c`` are still sent, so the last ``dm_valid`` is at
most in cycle ``c + 5``. Output sample ``j`` is
counted from lane 0 of the first word sent after ``run_q`` rose, and the
NCO phase of that sample is 0.

5.2 Descriptor
--------------

One descriptor is sent for each decision. ``dm_desc_valid`` is high for
one cycle, the cycle after the decision. That is the cycle in which
``dm_det`` would flag a Ga hit of the word that holds the winner's Gb
peak. The fields are valid with ``dm_desc_valid`` and hold their values
until the next descriptor.

The fields are listed below. ``N`` is the winner's length (128, 256 or
512).

=================  ===================================================================
Field              Value
=================  ===================================================================
``dm_desc_mode``   mode of the winner, 0 (H0 to H3), 1 (H4, H5), 2 (H6), and at
                   ``CHANNELS`` = 2 0 (H0, H1), 1 (H2)
``dm_desc_hyp``    winner index ``h``
``dm_desc_time``   ``5 * (w_gb - w_first) + l_gb - (N - 1)`` modulo 2^16, where
                   ``w_gb`` and ``l_gb`` are the word index and lane of the winner's
                   Gb peak and ``w_first`` the word index of the first output word,
                   so it is the output sample index of the first channel estimation
                   field sample, negative, and sent modulo 2^16, when that sample
                   came before the first output word, as a Gb hit less than a
                   Golay period after ``run_q`` rises gives
``dm_desc_freq``   frequency word ``F`` of the winner, in units of 2^-24 turn per
                   sample, the word the derotator is using
=================  ===================================================================

A Gb hit in the word of the winner's inverting Ga peak does not decide,
and one in the winner's next word does. An arm or stop that the arbiter
sees in the cycle of a decision wins, and no descriptor is sent.

5.3 Detection flags
-------------------

``dm_det[h]`` is the Ga hit of bank ``h``'s event register, one cycle
later. A flag is high for one cycle for each word of the bank with a Ga
hit, so H6 can flag in consecutive cycles and a C bank at most once in
four cycles. The latencies are given below from the word's arrival
cycle ``c`` at its bank.

============  ==========================  ========================
Bank          Event register              ``dm_det`` at the port
============  ==========================  ========================
H0 to H5      ``c + 8``                   ``c + 9``
H6            ``c + 9``                   ``c + 10``
============  ==========================  ========================

At ``CHANNELS`` = 2, H0 to H2 have ``c + 8`` and ``c + 9``.

From the cycle in which ``afe_data`` carries the last sample of a Golay
block to its flag, the latency is at most 36 cycles for each
hypothesis. For H0 to H5 the last sample of a block is the last S
sample of its last chip (4 S samples a chip for C, 2 for P).

The event registers are cleared, with all hits, in each cycle that
follows a cycle with ``commit_q`` set. Hits are forced low while
``mask_q`` is set, and the mask acts on the event register's input in
the same way. For an arm in cycle ``c``, ``mask_q`` is set from
``c + 1`` to ``c + 128``, so ``dm_det`` is low from ``c + 3`` to
``c + 130``. After a decision in cycle ``c``, ``dm_det`` is low from
``c + 3`` until the next arm.

6. Search control
=================

The arbiter's states are listed below with their code in ``STATUS``.

====  ==========  ============  ============  =============================================
Code  State       ``commit_q``  Output        Left by
====  ==========  ============  ============  =============================================
0     IDLE        set           none          arm
1     SEARCH      clear         none          selection, stop, arm
2     SELECTED    clear         from          decision, loss (2,048 cycles without a peak
                                ``run_q``     of the winner), stop, arm
3     TRACK       set           running       end of track, stop, arm
====  ==========  ============  ============  =============================================

An arm in cycle ``c`` gives SEARCH from ``c + 1``, clears ``commit_q``
and ``run_q``, clears the peak trackers and sets ``mask_q`` from
``c + 1`` to ``c + 128``. It comes from the ring in any state, or
from the end of track in cycle ``c_d + 16 * TRACK`` after a decision in
cycle ``c_d``, unless ``TRACK`` is 0. A stop in cycle ``c`` gives IDLE
and sets ``commit_q`` from ``c + 1``, and clears ``run_q``. A decision
in cycle ``c`` gives TRACK and sets ``commit_q`` from ``c + 1``. The
core acts on a ring command one cycle after it takes the transfer that
carries it (section 7.5).

A loss in cycle ``c`` gives SEARCH from ``c + 1`` and clears ``run_q``
and the peak trackers, but does not set ``mask_q``. The loss counter is
cleared in the cycle after a selection or an accepted peak of the
winner and counts every cycle in SELECTED. The loss is the cycle in
which it reads 2,047, unless the winner has an accepted peak or a
decision in that cycle, which keep it, or an arm or stop arrives, which
wins. So a winner whose last accepted peak was in cycle ``p`` is lost in
cycle ``p + 2,048``, and one with no accepted peak after its selection in
cycle ``s`` in cycle ``s + 2,048``. A Golay period is 102.4 core cycles
for every bank, so the winner is kept through 20 periods without a
peak.

7. Register ring
================

7.1 Packets
-----------

The ring carries 16-bit words with a valid and never stalls. A packet is
a header word followed by a data word, with any number of idle cycles
between them. The node keeps the framing by counting valid words from
its reset, so the odd words are headers, and a lone word shifts the
framing until the next ring reset. The header fields are listed below.

=====  ========  ==============================================================
Bits   Field     Meaning
=====  ========  ==============================================================
15     ``resp``  0 in a request, 1 in a response
14:12  ``hop``   hops still to go, and the node that sees a request with hop 0
                 executes it
11:8   ``op``    in a request 0 read, 1 write, 2 arm, 3 stop, and in a
                 response the status, 0 done, 1 refused, 2 bad request
7:0    ``addr``  register address
=====  ========  ==============================================================

A word sampled at a rising edge of ``ring_clk`` is driven on
``ring_out`` for the following cycle, so each node adds one ring cycle.
A response passes unchanged. A request with ``hop`` > 0 passes with
``hop`` decreased by one and all other bits unchanged, and its data
word passes unchanged. A request with ``hop`` = 0 leaves as a response
with ``resp`` = 1, ``hop`` = 0, the status in ``op`` and the same
address.

7.2 Requests
------------

The executing node's reply to each request is given below. The status
is decided when the header arrives. A write changes the register when
the data word arrives, and a read returns the value in that cycle. Arm
and stop ignore the address and are taken when the header arrives.

==============  ===================================  ======  ===========================
Request         Condition                            Status  Data word out
==============  ===================================  ======  ===========================
read            known address                        0       register value
                                                             (``STATUS`` read clears
                                                             ``STATUS[9]``)
read            unknown address                      2       0
write           ``QUAL``, ``TRACK``, ``THRESH_h``,   0       unchanged
                core ready and no reload
write           same, core not ready or reload in    1       unchanged
                flight (nothing changes)
write           ``ID``, ``STATUS``, ``PEAK`` or      2       unchanged
                unknown
arm, stop       core ready and no reload             0       unchanged
arm, stop       core not ready or reload in flight   1       unchanged
op 4 to 15      any                                  2       unchanged
==============  ===================================  ======  ===========================

7.3 Registers
-------------

The registers are listed below. All lie in the ring domain. Bits outside
the fields are ignored on write and read as 0.

=======  ============  ======  ========  ===============================================
Address  Name          Access  Reset     Fields
=======  ============  ======  ========  ===============================================
0x00     ``ID``        RO      0x60A5    [15:0] block identifier
0x01     ``STATUS``    RO      0x0000    [1:0] state (section 6), [4:2] winner and
                                         [6:5] mode of the last selection, [7] core
                                         ready, [8] reload in flight, [9] refused
                                         since the last ``STATUS`` read (section
                                         7.4)
0x02     ``QUAL``      RW      0x0003    [2:0] periodic peaks to qualify, 0 acts as 1
0x03     ``TRACK``     RW      0x0100    [15:0] track length in units of 16 core
                                         cycles, 0 for no re-arm
0x04     ``PEAK``      RO      0x0000    [12:0] metric ``ma`` of the winner's peak
                                         that made the last selection, [15:13]
                                         winner of that selection (section 7.7)
0x10+h   ``THRESH_h``  RW      0x0200    [12:0] threshold of hypothesis ``h``, for
                                         ``h`` = 0 to 6
=======  ============  ======  ========  ===============================================

At ``CHANNELS`` = 2, ``THRESH_3`` to ``THRESH_6`` are kept but not used.
All other addresses are unknown.

7.4 Core ready and refusal
--------------------------

The node refuses configuration writes and commands while the core is not
ready or a reload is in flight. ``STATUS[7]`` falls when the node sees
the core's ready flag ``core_up`` low, which any core reset causes,
however short, and rises when it sees the flag high again.
``STATUS[8]`` rises with it and falls when the node sees the acknowledge of the reload that
follows. Reads are answered at all times outside a ring reset.

``STATUS[9]`` is set at the edge that samples the
header of a request that the node refuses, that is, a request answered
with status 1: a configuration write, an arm or a stop while the core is
not ready or a reload is in flight. A bad request (status 2) does not
set it, nor does a request that another node executes. The data word of
a ``STATUS`` read returns the bit and clears it at the same edge, so the
read returns 1 if any request was refused since the previous ``STATUS``
read, and the next read returns 0 unless another refusal came between
them. A read of any other register leaves it unchanged. A ring master
that sends a burst of writes can so check all of them with one read. A
ring reset clears the bit. A core reset leaves it unchanged, and the
refusals that follow it while the core is not ready set it. Like
``STATUS[8:7]`` it is node state and current, so section 7.6 does not
apply to it.

7.5 Configuration transfers
---------------------------

The core keeps a copy of ``QUAL``, ``TRACK`` and the thresholds. The
node sends the whole register file with a command (load, arm or stop)
over a four-phase handshake, whenever a write or command has been taken
since the last transfer started. A transfer starts at the ring edge
after the one that took the write or command that starts it, and
carries what was taken up to then. A write or command taken while a
transfer is in flight is carried by the next one, and of several
commands only the last is carried. Writes without a command are carried
with a load.

The core copy changes at one edge. Thresholds and ``QUAL`` act from the
next cycle, and ``TRACK`` is sampled at each decision. The transfer's
command acts one cycle after the copy, so an arm uses the configuration
that it was carried with.

A taken write or command acts in the core within 2 ring cycles of the
edge that took it (the data word of a write, the header of a command)
when the handshake is at rest, that is, when no transfer has started in
the 8 ring cycles before, and within 10 ring cycles otherwise.

7.6 STATUS staleness
--------------------

The core sends its state, winner and mode over a second handshake,
which it repeats as soon as the previous one is complete. ``STATUS[6:0]``
therefore shows the core as it was at most 13 ring cycles before the
read's data word arrived. The same transfer also carries the peak
metric of ``PEAK``, so every rule of this section holds for
``PEAK`` as for ``STATUS[6:0]``. ``STATUS[8:7]`` is the node's state and
is current.

After a core reset the core holds its status back for 48 core cycles
from edge ``R``, so that the node sees the request from before the
reset fall before the held value changes. The node needs two ring
cycles to synchronize the next request and one to capture its value. A
read whose data word arrives no later than 3 ring cycles after core
edge ``R+48`` therefore shows the core as it was before the reset in
``STATUS[6:0]``, or 0 after a ring reset. For 13 ring cycles after
``STATUS[7]`` rises, ``STATUS[6:0]`` can still show such a value.

After a ring reset alone, a status transfer that the core had in
flight at the release carries a status captured before the reset. The
node acknowledges and drops it, and loads ``STATUS[6:0]`` and ``PEAK``
from the next transfer at ring edge ``R+9``. A read whose data word
arrives before ``R+9`` gives ``STATUS[6:0]`` = 0 and ``PEAK`` = 0x0000,
and one from ``R+9`` on shows the core as it was after ``R``, at most
13 ring cycles before.

7.7 PEAK
--------

Link adaptation estimates the preamble SNR from ``PEAK``. At a
selection the arbiter registers, together with the winner and the mode,
the metric ``ma`` that the winner's peak tracker holds in that cycle.
``ma`` is ``|Re a| + |Im a|`` of the Ga correlation ``a`` at the hitting
lane, the lane of largest ``ma`` at or above ``THRESH_h`` and the lowest
on a tie, and the tracker holds it from the winner's last accepted Ga
peak (specification, sections 6.4 and 9.1). That is the peak that
brought the winner's run to the qualifying count, unless ``QUAL`` was
lowered during the search. With 3-bit input samples, ``ma`` of a
length-128 bank (H0 to H3) fits in 10 bits, of a length-256 bank (H4,
H5, and H2 at ``CHANNELS`` = 2) in 11 bits and of the length-512 bank
(H6) in 12 bits, and the bits above are 0. The metric stays until the next selection or a core reset. An arm, a stop,
a decision, a loss and the end of track leave it unchanged, as they
leave the winner and the mode.

The status transfer captures ``{metric, mode, winner, state}`` in one
core cycle, at its start, and the node loads ``STATUS[6:0]`` and
``PEAK`` at one ring edge. Between two transfers ``PEAK[15:13]``
therefore equals ``STATUS[4:2]``. A selection made in the cycle in which
a transfer starts, or later, reaches the node with the next transfer.

``STATUS`` and ``PEAK`` are read by two packets, and a transfer can land
between their data words. Software reads ``STATUS`` first and matches
the pair by the winner: when ``PEAK[15:13]`` differs from
``STATUS[4:2]``, the two reads belong to different selections and both
are read again. When they agree, both describe a selection of that
hypothesis, and ``PEAK`` holds the metric of that selection or of a
later one of the same hypothesis. Read in the other order, agreeing
winners tell only that ``PEAK`` holds a metric of some selection of
that hypothesis. ``STATUS[1:0]`` tells a reset value of 0x0000 apart
from a selection of H0 with a metric of 0, since a selection leaves the
state at SELECTED or later.

A core reset clears the arbiter's metric with the winner and the mode,
and after the 48-cycle hold of section 7.6 the first transfer brings
``PEAK`` = 0x0000. Until then ``PEAK`` shows a value from before the
reset, which can still change once, when a transfer that was in flight
at the reset lands. A ring reset sets ``PEAK`` to 0x0000, and the
transfer after the one in flight at the release brings the core's
current value (section 7.6). At ``CHANNELS`` = 2 the
register works in the same way, with winners 0 to 2.

8. Requests that meet
=====================

The outcome of each case in which two requests meet on one address or
resource is given below. "Order free" means that either order gives the
same end state.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Ring write and reload of the same register
     - A write whose header arrives while the reload is in flight is
       refused (status 1). A write taken before the reload starts is
       carried by it. A write whose data word arrives after the reload
       has started changes the register file and is carried by one more
       transfer. The core copy ends equal to the register file, so the
       order is free.
   * - Write or command while a transfer is in flight
     - Carried by the next transfer, which starts when the handshake is
       back at rest.
   * - Write and command in one transfer
     - The copy is loaded first, and the command acts one cycle later
       with the new configuration.
   * - Arm and stop in quick succession
     - If both are taken before the next transfer starts, only the last
       is carried and acts. If the first has started, both act in the
       order sent. The core ends in the state of the last command.
   * - Arm or stop in the cycle of a decision
     - The command wins. No descriptor is sent and the state does not
       pass through TRACK.
   * - Arm or stop in the cycle of a selection, a loss or an end of track
     - The command wins. A stop in the cycle of an end of track gives
       IDLE, an arm gives one arm.
   * - Loss in the cycle of an accepted peak or a decision of the winner
     - The peak or the decision wins, and the winner is kept. The loss
       cycle is the one in which the loss counter reads 2,047 (section 6).
   * - Refusal and ``STATUS`` read
     - They can't meet in one node cycle: a refusal is decided at a
       header and a read returns its value at its data word, and the two
       words of a packet follow one another. A refusal whose header
       arrives before the data word of a ``STATUS`` read is returned by
       that read as ``STATUS[9]`` = 1 and cleared by it. A refusal after
       that data word sets the bit again for the next read.
   * - Arm during TRACK
     - SEARCH from the next cycle, ``commit_q`` and ``run_q`` clear,
       the rest of the track length is dropped, the output stops
       (section 5.1) and the mask runs for 128 cycles. No descriptor.
   * - Arm during SEARCH or SELECTED
     - Search starts again, with the trackers cleared, the mask
       restarted and any output stopped.
   * - Selection while a status transfer is in flight, or in the cycle
       in which it starts
     - The transfer carries the values captured at its start. The
       selection's winner, mode and metric reach ``STATUS[6:0]`` and
       ``PEAK`` together with the next transfer, at most 13 ring cycles
       later.
   * - Selection between a ``STATUS`` read and a ``PEAK`` read
     - Each read returns the node's value when its data word arrives.
       If a transfer with the new selection lands between them,
       ``PEAK[15:13]`` shows the new winner and ``STATUS[4:2]`` the old
       one, unless both selections chose the same hypothesis.
   * - Write to ``PEAK``
     - Status 2, as for ``ID`` and ``STATUS``. Nothing changes and the
       data word passes unchanged.
   * - ``PEAK`` read around a core reset or a ring reset
     - As ``STATUS[6:0]`` (sections 7.6 and 7.7). After a core reset it
       shows a value from before the reset, which a transfer in flight
       at the reset can still change once, until the first transfer
       after the hold, which brings 0x0000. After a ring reset it reads
       0x0000 until the node loads the transfer after the one in flight
       at the release (section 7.6).
   * - Ring request during a ring reset
     - Dropped, with no response (section 3.3).
   * - Ring request during a core reset
     - Reads are answered. Writes and commands are refused (status 1)
       from the cycle in which ``STATUS[7]`` falls until ``STATUS[8]``
       falls. A write or command taken during the core reset before
       ``STATUS[7]`` fell is carried out after the reset.
   * - Transfer cut by a core reset
     - The request is a level, so the core takes the transfer at its
       edge ``R+3``, including its command, even if it had taken it
       before the reset.
   * - Packet cut by a ring reset
     - A write whose data word is cut is not made. A command whose
       header came before the reset is lost, or undone by the stop that
       the reload brings. A header sampled at edge ``A`` can leave the
       node without its data word, so nodes downstream lose their
       framing unless they are reset too. Words after the release start
       a new packet with a header.
   * - Read and write of one lag memory macro in one cycle
     - The entries always differ. The read entry stays 25 entries from the
       write entry for S, 26 for P and 50 for C, and an assertion
       checks it.
   * - Core copy update while the banks and arbiter use it
     - The copy changes at one edge, so no cycle sees part of a
       transfer.

9. Each reset alone
===================

The effect of each reset on the other domain is given below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Core domain
     - Ring domain
   * - Core alone
     - Data path and arbiter return to their reset values, and the
       reset returns the core copy to the register defaults (section
       7.3). The core is idle until armed. A transfer cut by the reset
       is finished after it.
     - The register file is kept. ``STATUS[7]`` falls, and writes and
       commands are refused until the node has reloaded the core copy,
       at most 16 ring cycles after core edge ``R``, then accepted.
       ``STATUS[9]`` keeps its value, and each refusal while the core is
       not ready sets it.
   * - Ring alone
     - The core runs on with its copy, and its outputs go on, until the
       reload arrives within 5 ring cycles of the release edge ``R``.
       The reload brings the defaults and a stop, so the core is idle
       with ``commit_q`` set until armed.
     - The register file returns to its defaults and packets in
       progress are dropped. ``STATUS[8:7]`` reads 0 until the node sees
       the core, and writes and commands are refused until the reload
       is acknowledged. ``STATUS[9]`` is cleared, and the refusals after
       the release set it again.
   * - Both
     - As for a core reset, with the defaults loaded and a stop.
     - As for a ring reset.
