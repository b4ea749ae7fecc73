#!/usr/bin/env python3
# ====================================================================
# golay_sync_model.py
# Bit- and cycle-exact reference model of golay_sync
# ====================================================================

import math
from dataclasses import dataclass, field
from typing import NamedTuple

import numpy as np

# A complex signal is an int64 array of shape (2, n), I in row 0 and
# Q in row 1. Words are 5 consecutive samples, lane 0 first.
LANES = 5

# ====================================================================
# Block constants
# ====================================================================

HALFBAND_TAPS = np.array([3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3], dtype=np.int64)

GOLAY_DELAYS  = (1, 8, 2, 4, 16, 32, 64, 128, 256)
GOLAY_WEIGHTS = (-1, -1, -1, -1, +1, -1, -1, -1, -1)

# H0 to H3 on C0 to C3, H4 and H5 on P0 and P1, H6 on S
HYPOTHESES = 7
LENGTHS    = (128, 128, 128, 128, 256, 256, 512)
MODES      = (0, 0, 0, 0, 1, 1, 2)
CLASS_RANK = (0, 0, 0, 0, 1, 1, 2)
COVERED    = ((0,), (1,), (2,), (3,), (4, 0, 1), (5, 2, 3), (0, 1, 2, 3, 4, 5, 6))

# Word w of a stream arrives at tick WORD_PERIOD * w + WORD_OFFSET
WORD_PERIOD = (4, 4, 4, 4, 2, 2, 1)
WORD_OFFSET = (9, 9, 9, 9, 4, 4, 0)

# Cycles after a word's arrival
EVENT_DELAY     = (8, 8, 8, 8, 8, 8, 9)
DETECT_DELAY    = 1
ESTIMATOR_DELAY = 4
TRANSPORT_DELAY = 4

# dm_valid follows the derotator input by five cycles. Only the output
# tick depends on it, never the order or the content of the words.
OUTPUT_DELAY = 5

BLOCK_CYCLES = 128
MASK_CYCLES  = 128
RUN_DELAY    = 22
LOSS_COUNT   = 2047
SINCE_MAX    = 1023
RUN_MAX      = 7
TRACK_UNIT   = 16

CORDIC_ITERATIONS = 20
CORDIC_BITS       = 26
ANGLE_BITS        = 24
NCO_AMPLITUDE     = 511
NCO_TABLE_SIZE    = 1024

IDLE, SEARCH, SELECTED, TRACK = "IDLE", "SEARCH", "SELECTED", "TRACK"

METRIC_BITS = 13


# ====================================================================
# Arithmetic
# ====================================================================

def saturate(value, bits):
    low = -(1 << (bits - 1))
    return np.clip(value, low, -low - 1)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def delay(signal, samples):
    late = np.zeros_like(signal)
    late[..., samples:] = signal[..., :signal.shape[-1] - samples]
    return late


def rounded(value):
    return math.floor(value + 0.5)


# ====================================================================
# Sample input
# ====================================================================

def sample_input(afe_valid, afe_lanes):
    """S samples from the AFE lines; afe_lanes is (lines, 5, 2)."""
    lines = len(afe_valid)
    words = np.zeros((lines + 1, LANES, 2), dtype=np.int64)

    # afe_q is zero in tick 0, and line i becomes S word i + 1
    words[1:] = afe_lanes * np.asarray(afe_valid, dtype=np.int64)[:, None, None]
    return words.reshape(-1, 2).T.copy()


# ====================================================================
# Splitter
# ====================================================================

def quarter_turn_mix(signal, direction):
    """Multiply sample n by j^n (direction +1) or (-j)^n (direction -1)."""
    turns = (direction * np.arange(signal.shape[1])) % 4
    real, imag = signal
    mixed_real = np.select([turns == 0, turns == 1, turns == 2], [real, -imag, -real], imag)
    mixed_imag = np.select([turns == 0, turns == 1, turns == 2], [imag, real, -imag], -real)
    return np.stack([mixed_real, mixed_imag])


def halfband_decimate(signal):
    length = signal.shape[1]
    filtered = np.stack([np.convolve(row, HALFBAND_TAPS)[:length] for row in signal])
    return saturate((filtered[:, ::2] + 256) >> 9, 8)


def split(s_samples):
    """All seven streams in hypothesis order."""
    p0 = halfband_decimate(quarter_turn_mix(s_samples, +1))
    p1 = halfband_decimate(quarter_turn_mix(s_samples, -1))
    c0 = halfband_decimate(quarter_turn_mix(p0, +1))
    c1 = halfband_decimate(quarter_turn_mix(p0, -1))
    c2 = halfband_decimate(quarter_turn_mix(p1, +1))
    c3 = halfband_decimate(quarter_turn_mix(p1, -1))
    return [c0, c1, c2, c3, p0, p1, s_samples]


def front_end(afe_valid, afe_lanes):
    return split(sample_input(afe_valid, afe_lanes))


def arrival_tick(hypothesis, word):
    return WORD_PERIOD[hypothesis] * word + WORD_OFFSET[hypothesis]


def word_arriving(hypothesis, tick):
    """Word index of the stream that arrives in this tick, or -1."""
    offset = tick - WORD_OFFSET[hypothesis]
    if offset < 0 or offset % WORD_PERIOD[hypothesis]:
        return -1
    return offset // WORD_PERIOD[hypothesis]


# ====================================================================
# Golay sequences and correlator
# ====================================================================

def golay_vectors(length):
    stages = length.bit_length() - 1
    return GOLAY_DELAYS[:stages], GOLAY_WEIGHTS[:stages]


def golay_pair(length, delays=None, weights=None):
    """Ga and Gb in the order sent, the time reverse of A_K and B_K."""
    if delays is None:
        delays, weights = golay_vectors(length)
    a = np.zeros(length, dtype=np.int64)
    a[0] = 1
    b = a.copy()
    for step, weight in zip(delays, weights):
        late = delay(b, step)
        a, b = weight * a + late, weight * a - late
    return a[::-1].copy(), b[::-1].copy()


def golay_correlate(q, delays, weights):
    """Recursive correlator, first delay at the input.

    The stages are the generating recursion applied to the input, so
    the impulse responses are A_K and B_K and the filters are matched
    to their time reverse, the sent Ga and Gb.
    """
    a = q
    b = q
    for step, weight in zip(delays, weights):
        late = delay(b, step)
        a, b = weight * a + late, weight * a - late
    return a, b


def quantize(stream):
    return np.clip(stream >> 4, -4, 3)


def remove_chip_rotation(stream):
    """Multiply sample n by (-j)^n, n counted from the core reset.

    The turn is exact, so -(-128) is 128, which the saturation that
    follows clips as it would any 128.
    """
    turns = np.arange(stream.shape[1]) % 4
    real, imag = stream
    real_out = np.select([turns == 0, turns == 1, turns == 2], [real, imag, -real], -imag)
    imag_out = np.select([turns == 0, turns == 1, turns == 2], [imag, -real, -imag], real)
    return np.stack([real_out, imag_out])


# ====================================================================
# Metric, threshold and events
# ====================================================================

@dataclass
class BankOutput:
    """Correlations and metrics of one bank, by word and lane."""
    a: np.ndarray
    ma: np.ndarray
    mb: np.ndarray


def bank_metrics(stream, length):
    a, b = golay_correlate(quantize(remove_chip_rotation(stream)), *golay_vectors(length))
    words = stream.shape[1] // LANES
    used = words * LANES
    ma = np.abs(a[:, :used]).sum(axis=0).reshape(words, LANES)
    mb = np.abs(b[:, :used]).sum(axis=0).reshape(words, LANES)
    value = a[:, :used].reshape(2, words, LANES)
    return BankOutput(a=value, ma=ma, mb=mb)


class WordEvent(NamedTuple):
    word: int
    ga_hit: bool
    ga_lane: int
    ga_metric: int
    ga_value: tuple
    gb_hit: bool
    gb_lane: int


@dataclass
class WordEventTable:
    ga_hit: list
    ga_lane: list
    ga_metric: list
    ga_real: list
    ga_imag: list
    gb_hit: list
    gb_lane: list

    def event(self, word, masked):
        if word >= len(self.ga_hit):
            return WordEvent(word, False, 0, 0, (0, 0), False, 0)
        ga_hit = self.ga_hit[word] and not masked
        return WordEvent(
            word,
            ga_hit,
            self.ga_lane[word] if ga_hit else 0,
            self.ga_metric[word] if ga_hit else 0,
            (self.ga_real[word], self.ga_imag[word]) if ga_hit else (0, 0),
            self.gb_hit[word] and not masked,
            self.gb_lane[word],
        )


def word_events(output, threshold):
    """Unmasked event contents of every word, as plain lists."""
    ga_hits = output.ma >= threshold
    gb_hits = output.mb >= threshold

    # argmax takes the first maximum, so ties go to the lowest lane
    ga_lane = np.argmax(np.where(ga_hits, output.ma, -1), axis=1)
    gb_lane = np.argmax(gb_hits, axis=1)
    rows = np.arange(len(ga_lane))
    return WordEventTable(
        ga_hit=ga_hits.any(axis=1).tolist(),
        ga_lane=ga_lane.tolist(),
        ga_metric=output.ma[rows, ga_lane].tolist(),
        ga_real=output.a[0][rows, ga_lane].tolist(),
        ga_imag=output.a[1][rows, ga_lane].tolist(),
        gb_hit=gb_hits.any(axis=1).tolist(),
        gb_lane=gb_lane.tolist(),
    )


# ====================================================================
# Lag memory and frequency estimator
# ====================================================================

def lag_products(stream, length):
    """Sum over each word of r'(n) * conj(r'(n - N)), as (re, im) lists."""
    reduced = np.clip((stream + 8) >> 4, -8, 7)

    # The lag memory returns the sample one period back. Entries older
    # than the last arm are never used, because the clear covers them.
    lagged = delay(reduced, length)
    real = reduced[0] * lagged[0] + reduced[1] * lagged[1]
    imag = reduced[1] * lagged[0] - reduced[0] * lagged[1]
    words = stream.shape[1] // LANES
    used = words * LANES
    return (real[:used].reshape(words, LANES).sum(axis=1).tolist(),
            imag[:used].reshape(words, LANES).sum(axis=1).tolist())


class FrequencyEstimator:
    RANGE = 1 << 18

    def __init__(self):
        self.accumulator = [0, 0]
        self.block = [0, 0]
        self.previous = [0, 0]

    def estimate(self):
        # e is read straight from b1 + b2 in the same cycle, with no
        # register after the adder
        real = self.block[0] + self.previous[0]
        imag = self.block[1] + self.previous[1]
        assert -self.RANGE <= real < self.RANGE and -self.RANGE <= imag < self.RANGE
        return real, imag

    def step(self, tick, product, clear):
        if clear:
            self.accumulator = [0, 0]
            self.block = [0, 0]
            self.previous = [0, 0]
        elif tick % BLOCK_CYCLES == BLOCK_CYCLES - 1:
            self.previous = self.block
            self.block = [self.accumulator[0] + product[0], self.accumulator[1] + product[1]]
            self.accumulator = [0, 0]
        else:
            self.accumulator = [self.accumulator[0] + product[0], self.accumulator[1] + product[1]]


# ====================================================================
# CORDIC and frequency word
# ====================================================================

CORDIC_ANGLES = tuple(rounded((1 << ANGLE_BITS) * math.atan(2.0 ** -i) / (2 * math.pi))
                      for i in range(CORDIC_ITERATIONS))


def cordic_angle(x_in, y_in, angles=CORDIC_ANGLES):
    """Angle of (x_in, y_in) in units of 2^-24 turn, signed."""
    if x_in < 0:
        x, y, z = -8 * x_in, -8 * y_in, 1 << (ANGLE_BITS - 1)
    else:
        x, y, z = 8 * x_in, 8 * y_in, 0
    x = wrap(x, CORDIC_BITS)
    y = wrap(y, CORDIC_BITS)

    for i, angle in enumerate(angles):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = wrap(x, CORDIC_BITS)
        y = wrap(y, CORDIC_BITS)
        z = wrap(z, ANGLE_BITS)
    return z


def frequency_word(theta, length):
    return (-(theta >> (length.bit_length() - 1))) & ((1 << ANGLE_BITS) - 1)


# ====================================================================
# Derotator
# ====================================================================

NCO_COS = np.array([rounded(NCO_AMPLITUDE * math.cos(2 * math.pi * i / NCO_TABLE_SIZE))
                    for i in range(NCO_TABLE_SIZE)], dtype=np.int64)
NCO_SIN = np.array([rounded(NCO_AMPLITUDE * math.sin(2 * math.pi * i / NCO_TABLE_SIZE))
                    for i in range(NCO_TABLE_SIZE)], dtype=np.int64)


def derotate(samples, sample_index, freq):
    """samples (2, n) at output indices sample_index (n,), one freq each."""
    phase = (sample_index * freq) & ((1 << ANGLE_BITS) - 1)
    index = phase >> (ANGLE_BITS - 10)
    cos = NCO_COS[index]
    sin = NCO_SIN[index]
    real, imag = samples
    out_real = saturate((real * cos - imag * sin + 256) >> 9, 8)
    out_imag = saturate((real * sin + imag * cos + 256) >> 9, 8)
    return np.stack([out_real, out_imag])


def pack_word(lanes):
    """80-bit bus word from a (5, 2) array of {I, Q} lanes."""
    word = 0
    for lane, (real, imag) in enumerate(lanes.tolist()):
        word |= (((imag & 0xFF) << 8) | (real & 0xFF)) << (16 * lane)
    return word


# ====================================================================
# Mode arbiter
# ====================================================================

@dataclass
class Config:
    qual: int = 3
    track: int = 0x0100
    thresholds: tuple = (0x0200,) * HYPOTHESES


def inversion_product(value, previous, offset):
    """Re(value * conj(previous) * j^offset) for a periodic peak.

    The bank's stream is turned by (-j)^n, so a peak that lands one
    sample off the period carries a quarter turn against the one before
    it. The factor j^offset takes that turn out."""
    real = value[0] * previous[0] + value[1] * previous[1]
    imag = value[1] * previous[0] - value[0] * previous[1]
    if offset == 0:
        return real
    if offset == 1:
        return -imag
    if offset == -1:
        return imag
    raise ValueError(f"offset {offset} of a periodic peak")


class Tracker:
    def __init__(self):
        self.clear()

    def clear(self):
        self.since = SINCE_MAX
        self.distance = 0
        self.lane = 0
        self.run = 0
        self.metric = 0
        self.value = (0, 0)

    def update(self, event, length):
        """Returns (accepted, periodic) for one reported word."""
        if not event.ga_hit:
            self.since = min(self.since + 1, SINCE_MAX)
            return False, False
        # since counts the words between the two peaks, so the new word
        # adds one more. With 5 * since alone an exactly periodic peak
        # would measure N - 5 and never qualify.
        distance = LANES * (self.since + 1) + event.ga_lane - self.lane
        self.distance = distance
        periodic = length - 1 <= distance <= length + 1
        if periodic:
            self.run = min(self.run + 1, RUN_MAX)
        elif distance > length + 1:
            self.run = 1
        else:
            self.since = min(self.since + 1, SINCE_MAX)
            return False, False
        self.since = 0
        self.lane = event.ga_lane
        self.metric = event.ga_metric
        self.value = event.ga_value
        return True, periodic


@dataclass
class Outcome:
    """What the arbiter did in one cycle, for the simulation loop."""
    arm: bool = False
    selection: bool = False
    decision: bool = False
    loss: bool = False
    inversion: bool = False
    winner_accepted: bool = False


class ModeArbiter:
    def __init__(self, config):
        self.config = config
        self.state = IDLE
        self.commit_q = True
        self.run_q = False
        self.mask_first = 0
        self.mask_last = -1
        self.trackers = [Tracker() for _ in range(HYPOTHESES)]
        self.winner = 0
        self.metric = 0
        self.freq = 0
        self.inverted = False
        self.loss_count = 0
        self.run_from = None
        self.track_end = None
        self.sums = (0, 0)
        self.theta = 0

    def mask_q(self, tick):
        return self.mask_first <= tick <= self.mask_last

    def select(self, qualified, held):
        return max(qualified, key=lambda h: (CLASS_RANK[h], held[h], -h))

    def step(self, tick, events, estimates, command):
        """Advance every register from tick to tick + 1."""
        outcome = Outcome()
        state = self.state
        qual = max(self.config.qual, 1)
        outcome.arm = command == "arm" or (
            state == TRACK and self.config.track and tick == self.track_end)
        stop = command == "stop"

        # Qualification and selection read the tracker registers before
        # this cycle's events
        qualified = []
        held = [tracker.metric for tracker in self.trackers]
        if state == SEARCH:
            qualified = [h for h in range(HYPOTHESES) if self.trackers[h].run >= qual]

        # Peak tracking
        if state in (SEARCH, SELECTED):
            for h, event in enumerate(events):
                if event is None:
                    continue
                previous = self.trackers[h].value
                accepted, periodic = self.trackers[h].update(event, LENGTHS[h])
                if state == SELECTED and h == self.winner and accepted:
                    outcome.winner_accepted = True
                    offset = self.trackers[h].distance - LENGTHS[h]
                    if periodic and inversion_product(event.ga_value, previous, offset) < 0:
                        outcome.inversion = True

        # A Gb hit decides only from the cycle after the inversion
        winner_event = events[self.winner]
        if state == SELECTED:
            outcome.decision = (self.inverted and winner_event is not None
                                and winner_event.gb_hit)

            # An accepted peak or a decision in the cycle in which the
            # loss counter reads 2,047 still counts within the 2,048
            # cycles, so it keeps the winner.
            outcome.loss = (self.loss_count == LOSS_COUNT and not outcome.winner_accepted
                            and not outcome.decision)

        # State transitions, arm first
        clear_trackers = state in (IDLE, TRACK)
        if outcome.arm:
            self.state = SEARCH
            self.commit_q = False
            self.run_q = False
            self.run_from = None
            self.mask_first = tick + 1
            self.mask_last = tick + MASK_CYCLES
            self.inverted = False
            clear_trackers = True
            outcome.decision = False
            outcome.loss = False
        elif stop:
            self.state = IDLE
            self.commit_q = True
            self.run_q = False
            self.run_from = None
            clear_trackers = True
            outcome.decision = False
            outcome.loss = False
        elif state == SEARCH and qualified:
            outcome.selection = True
            self.state = SELECTED
            self.winner = self.select(qualified, held)
            self.metric = held[self.winner]
            self.inverted = False
            self.loss_count = 0
            real = sum(estimates[h][0] for h in COVERED[self.winner])
            imag = sum(estimates[h][1] for h in COVERED[self.winner])
            self.sums = (real, imag)
            self.theta = cordic_angle(real, imag)
            self.freq = frequency_word(self.theta, LENGTHS[self.winner])
            self.run_from = tick + RUN_DELAY
        elif state == SELECTED and outcome.decision:
            self.state = TRACK
            self.commit_q = True
            self.track_end = tick + TRACK_UNIT * self.config.track
        elif state == SELECTED and outcome.loss:
            self.state = SEARCH
            self.run_q = False
            self.run_from = None
            self.inverted = False
            clear_trackers = True

        # Loss counter and inversion flag
        if state == SELECTED and self.state == SELECTED:
            if outcome.inversion:
                self.inverted = True
            self.loss_count = 0 if outcome.winner_accepted else self.loss_count + 1

        if self.run_from is not None and tick + 1 >= self.run_from:
            self.run_q = True

        if clear_trackers:
            for tracker in self.trackers:
                tracker.clear()
        return outcome


def peak_word(winner, metric):
    """PEAK register value of a selection."""
    return (winner << METRIC_BITS) | metric


# ====================================================================
# Whole block, cycle by cycle
# ====================================================================

@dataclass
class Result:
    dm: list = field(default_factory=list)            # (tick, word)
    descriptors: list = field(default_factory=list)   # (tick, mode, hyp, time, freq)
    det: list = field(default_factory=list)           # (tick, mask)
    selections: list = field(default_factory=list)    # (tick, winner, sums, theta, freq, metric)
    decisions: list = field(default_factory=list)     # (tick, winner, word, lane)
    losses: list = field(default_factory=list)
    arms: list = field(default_factory=list)
    inversions: list = field(default_factory=list)
    raw_ga_events: list = field(default_factory=list)   # (tick, hyp) before the mask
    raw_gb_events: list = field(default_factory=list)
    output_runs: list = field(default_factory=list)   # (winner, first tick, last tick, words)


def simulate(afe_valid, afe_lanes, config, commands, cycles, streams=None):
    """Run the block for `cycles` ticks; commands maps a tick to 'arm' or 'stop'."""
    afe_valid = np.asarray(afe_valid)[:cycles]
    afe_lanes = np.asarray(afe_lanes)[:cycles]
    if len(afe_valid) < cycles:
        pad = cycles - len(afe_valid)
        afe_valid = np.concatenate([afe_valid, np.zeros(pad, dtype=afe_valid.dtype)])
        afe_lanes = np.concatenate([afe_lanes, np.zeros((pad, LANES, 2), dtype=afe_lanes.dtype)])
    if streams is None:
        streams = front_end(afe_valid, afe_lanes)

    tables = [word_events(bank_metrics(streams[h], LENGTHS[h]), config.thresholds[h])
              for h in range(HYPOTHESES)]
    products = [lag_products(streams[h], LENGTHS[h]) for h in range(HYPOTHESES)]
    estimators = [FrequencyEstimator() for _ in range(HYPOTHESES)]
    arbiter = ModeArbiter(config)
    result = Result()

    last_commit = -1
    previous_mask = False
    sent = 0
    first_word = None
    outputs = []
    run_words = []

    for tick in range(cycles):
        commit = arbiter.commit_q
        mask = arbiter.mask_q(tick)

        # Bank event registers
        events = [None] * HYPOTHESES
        det_mask = 0
        for h in range(HYPOTHESES):
            arrival = tick - EVENT_DELAY[h]
            word = word_arriving(h, arrival)

            # The pipeline is cleared one cycle after each commit cycle
            if word < 0 or last_commit >= arrival:
                continue
            # The mask gates the event register's input like the commit,
            # so events are masked from c + 2 to c + 129 for an arm in c
            events[h] = tables[h].event(word, previous_mask)
            if events[h].ga_hit:
                det_mask |= 1 << h
            if word < len(tables[h].ga_hit) and tables[h].ga_hit[word]:
                result.raw_ga_events.append((tick, h))
            if word < len(tables[h].gb_hit) and tables[h].gb_hit[word]:
                result.raw_gb_events.append((tick, h))
        # dm_det has no clear of its own and follows ga_hit by one cycle
        if det_mask and tick + DETECT_DELAY < cycles:
            result.det.append((tick + DETECT_DELAY, det_mask))

        # Derotator input
        if arbiter.run_q:
            word = word_arriving(arbiter.winner, tick - TRANSPORT_DELAY)
            if word >= 0:
                if sent == 0:
                    first_word = word
                outputs.append((tick + OUTPUT_DELAY, arbiter.winner, word, sent, arbiter.freq))
                run_words.append(tick + OUTPUT_DELAY)
                sent += LANES
        else:
            if run_words:
                result.output_runs.append((arbiter.winner, run_words[0], run_words[-1],
                                           len(run_words)))
                run_words = []
            sent = 0

        # Arbiter
        estimates = [estimator.estimate() for estimator in estimators]
        winner_before = arbiter.winner
        outcome = arbiter.step(tick, events, estimates, commands.get(tick))
        if outcome.arm:
            result.arms.append(tick)
        if outcome.selection:
            result.selections.append((tick, arbiter.winner, arbiter.sums, arbiter.theta,
                                      arbiter.freq, arbiter.metric))
        if outcome.inversion and arbiter.state == SELECTED:
            result.inversions.append(tick)
        if outcome.loss:
            result.losses.append(tick)
        if outcome.decision:
            event = events[winner_before]
            length = LENGTHS[winner_before]
            if first_word is None or sent == 0:
                raise ValueError("decision before the first output word, time undefined")
            time = (LANES * (event.word - first_word) + event.gb_lane - (length - 1)) & 0xFFFF
            result.decisions.append((tick, winner_before, event.word, event.gb_lane))
            result.descriptors.append((tick + 1, MODES[winner_before], winner_before, time,
                                       arbiter.freq))

        # Estimators, cleared one cycle after commit or mask
        for h in range(HYPOTHESES):
            word = word_arriving(h, tick - ESTIMATOR_DELAY)
            if 0 <= word < len(products[h][0]):
                product = (products[h][0][word], products[h][1][word])
            else:
                product = (0, 0)
            estimators[h].step(tick, product, commit or mask)

        if commit:
            last_commit = tick
        previous_mask = mask

    if run_words:
        result.output_runs.append((arbiter.winner, run_words[0], run_words[-1], len(run_words)))

    # Output words in one pass
    if outputs:
        ticks, hyps, words, firsts, freqs = (np.array(column) for column in zip(*outputs))
        samples = np.zeros((2, len(outputs), LANES), dtype=np.int64)
        for h in set(hyps.tolist()):
            chosen = hyps == h
            stream = streams[h]
            index = words[chosen][:, None] * LANES + np.arange(LANES)
            samples[:, chosen] = stream[:, index]
        index = firsts[:, None] + np.arange(LANES)
        rotated = derotate(samples.reshape(2, -1), index.reshape(-1),
                           np.repeat(freqs, LANES)).reshape(2, len(outputs), LANES)
        for k, tick in enumerate(ticks.tolist()):
            if tick < cycles:
                result.dm.append((tick, pack_word(rotated[:, k].T)))
    return result
