#!/usr/bin/env python3
# ====================================================================
# make_cases.py
# Generates the testbench cases in tests/cases
# ====================================================================

import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import golay_sync_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

SAMPLE_RATE          = 7.04e9
CORE_CLOCK_GHZ       = 1.408
AMPLITUDE            = 90
FULL_SCALE_AMPLITUDE = 200
WEAK_AMPLITUDE       = 55
LOW_AMPLITUDE        = 30
QUAL                 = 3
THRESHOLD_MAX        = 0x1FFF
LATENCY_BOUND        = 36
TIGHT_MARGIN         = 1.15

# Cycles
ARM_TICK           = 800
FIRST_TICK         = 1100
SILENCE            = 420
LOST_TAIL          = 150
DECISION_ALLOWANCE = 30
SHIFT_STEP         = 4

# Band centres in units of the input rate, and chip hold in input samples
BAND_CENTRE = (-3 / 8, -1 / 8, 1 / 8, 3 / 8, -1 / 4, 1 / 4, 0.0)
CHIP_HOLD   = (4, 4, 4, 4, 2, 2, 1)

# Training field, then channel estimation field, in Golay blocks
STF_BLOCKS       = 7
GOLAY_BLOCKS     = 16
NEGATED_GB_BLOCK = 7
LAST_GA_BLOCK    = 14


# ====================================================================
# Scenarios
# ====================================================================

@dataclass
class PacketSpec:
    hypothesis: int
    offset_mhz: float
    amplitude: float = AMPLITUDE
    inverted: bool = True
    gaps: tuple = ()
    edge_select: bool = False
    phase: float = None


@dataclass
class Scenario:
    name: str
    packets: list
    track: int
    seed: int
    thresholds: tuple = None
    tight: bool = False
    qual: int = QUAL


@dataclass
class Packet:
    spec: PacketSpec
    start_tick: int
    end_tick: int
    block_ticks: list


def scenarios():
    workload = Scenario("workload", [
        PacketSpec(0, 0.5), PacketSpec(1, -1.1), PacketSpec(2, 1.7), PacketSpec(3, -2.3),
        PacketSpec(4, 2.9), PacketSpec(5, -0.8), PacketSpec(6, 1.4)], track=130, seed=11)

    gap_rng = np.random.default_rng(5)
    gap_packets = []
    for h, offset in enumerate((-2.7, 0.9, -1.5, 2.2, -0.6, 1.2, -1.9)):
        lengths = gap_rng.integers(1, 16, STF_BLOCKS)
        lengths[h % STF_BLOCKS] = 15
        gap_packets.append(PacketSpec(h, offset, gaps=tuple(int(g) for g in lengths)))
    gaps = Scenario("gaps", gap_packets, track=8, seed=12)

    thresh_max = Scenario("thresh_max", [PacketSpec(5, 2.0)], track=8, seed=13,
                          thresholds=(THRESHOLD_MAX,) * model.HYPOTHESES)
    fullscale = Scenario("fullscale", [
        PacketSpec(6, -2.6, amplitude=FULL_SCALE_AMPLITUDE),
        PacketSpec(1, 2.4, amplitude=FULL_SCALE_AMPLITUDE)], track=20, seed=14)

    # The last two packets leave the sign inversion to a small part of
    # the product: a peak value near the real axis, then a turn of
    # nearly a quarter per period
    lost = Scenario("lost", [
        PacketSpec(4, 1.8, inverted=False), PacketSpec(2, -1.3),
        PacketSpec(6, -0.7, inverted=False), PacketSpec(2, 1.15, phase=0.125),
        PacketSpec(0, 3.3, amplitude=WEAK_AMPLITUDE, phase=0.53)], track=20, seed=15)

    # Weak packets turning by more or less than a quarter turn per
    # period, thresholds just above the sidelobes, and one selection in
    # the first cycle of an estimator block
    offsets = Scenario("offsets", [
        PacketSpec(6, -4.4, amplitude=LOW_AMPLITUDE),
        PacketSpec(1, 3.1, amplitude=LOW_AMPLITUDE),
        PacketSpec(5, 4.0, amplitude=LOW_AMPLITUDE),
        PacketSpec(6, 3.2, amplitude=LOW_AMPLITUDE, edge_select=True),
        PacketSpec(3, -3.3, amplitude=LOW_AMPLITUDE),
        PacketSpec(4, -2.6, amplitude=LOW_AMPLITUDE),
        PacketSpec(1, 3.3, amplitude=LOW_AMPLITUDE),
        PacketSpec(1, -3.35, amplitude=LOW_AMPLITUDE)], track=8, seed=16, tight=True)
    return [workload, gaps, thresh_max, fullscale, lost, offsets]


# ====================================================================
# Stimulus
# ====================================================================

def packet_chips(spec, payload_chips, rng):
    ga, gb = model.golay_pair(model.LENGTHS[spec.hypothesis])
    last = -ga if spec.inverted else ga
    blocks = [ga] * 6 + [last] + [-gb, -ga, gb, -ga, -gb, ga, -gb, -ga, -gb]
    payload = (rng.choice([-1, 1], payload_chips)
               + 1j * rng.choice([-1, 1], payload_chips)) / math.sqrt(2)
    chips = np.concatenate(blocks + [payload])

    # Chip k of the packet is turned by j^k, as the standard sends it
    return chips * 1j ** (np.arange(len(chips)) % 4)


def build_stimulus(scenario, shifts):
    """AFE lines (valid, lanes), the placed packets and the run length."""
    rng = np.random.default_rng(scenario.seed)
    pieces = []
    gaps = []
    packets = []
    cursor = FIRST_TICK
    for index, spec in enumerate(scenario.packets):
        h = spec.hypothesis
        hold = CHIP_HOLD[h]
        block_samples = hold * model.LENGTHS[h]
        cursor += shifts[index]
        first = model.LANES * cursor + int(rng.integers(0, model.LANES))
        phase = rng.uniform(0, 2 * math.pi)
        if spec.phase is not None:
            phase = 2 * math.pi * spec.phase
        block_ticks = [(first + block_samples * (b + 1) - 1) // model.LANES
                       for b in range(GOLAY_BLOCKS)]

        # A packet lasts for the tracking time after its decision, and a
        # lost one for the channel estimation field and a short tail
        if spec.inverted:
            track_end = (block_ticks[NEGATED_GB_BLOCK] + DECISION_ALLOWANCE
                         + model.TRACK_UNIT * scenario.track)
            end_tick = track_end
            next_cursor = track_end + SILENCE
        else:
            end_tick = block_ticks[-1] + LOST_TAIL
            loss = block_ticks[LAST_GA_BLOCK] + DECISION_ALLOWANCE + model.LOSS_COUNT + 1
            next_cursor = loss + SILENCE

        samples = model.LANES * (end_tick + 1) - first
        payload_chips = max(0, -(-(samples - GOLAY_BLOCKS * block_samples) // hold))
        chips = np.repeat(packet_chips(spec, payload_chips, rng), hold)[:samples]
        n = np.arange(samples)
        turns = (BAND_CENTRE[h] + spec.offset_mhz * 1e6 / SAMPLE_RATE) * n
        pieces.append((first, spec.amplitude * chips * np.exp(1j * (2 * math.pi * turns + phase))))
        for block, length in enumerate(spec.gaps):
            gaps.append((block_ticks[block] + 1, block_ticks[block] + length))
        packets.append(Packet(spec, cursor, end_tick, block_ticks))
        cursor = next_cursor

    cycles = cursor
    signal = np.zeros(model.LANES * cycles, dtype=complex)
    for first, wave in pieces:
        signal[first:first + len(wave)] += wave
    lanes = np.stack([np.round(signal.real), np.round(signal.imag)], axis=-1)
    lanes = np.clip(lanes, -128, 127).astype(np.int64).reshape(cycles, model.LANES, 2)

    # Gap words still carry the packet, so that a design that ignores
    # afe_valid sees different samples
    valid = np.ones(cycles, dtype=np.int64)
    for first, last in gaps:
        valid[first:last + 1] = 0
    return valid, lanes, packets, cycles


# ====================================================================
# Thresholds and margins
# ====================================================================

def arrival_ticks(h, words):
    return model.WORD_PERIOD[h] * np.arange(words) + model.WORD_OFFSET[h]


def window_max(metric, arrivals, first, last, exclude=()):
    chosen = (arrivals >= first) & (arrivals <= last)
    for low, high in exclude:
        chosen &= ~((arrivals >= low) & (arrivals <= high))
    return int(metric[chosen].max()) if chosen.any() else 0


def peak_window(tick):
    return tick - 5, tick + DECISION_ALLOWANCE + 10


def bank_views(streams):
    views = []
    for h in range(model.HYPOTHESES):
        output = model.bank_metrics(streams[h], model.LENGTHS[h])
        views.append((output.ma.max(axis=1), output.mb.max(axis=1),
                      arrival_ticks(h, len(output.ma))))
    return views


def margins(views, packets):
    """Per hypothesis: weakest own peak, own Ga sidelobe, early Gb, worst cross metric."""
    rows = []
    for h in range(model.HYPOTHESES):
        ga_metric, gb_metric, arrivals = views[h]
        peak = sidelobe = early_gb = cross = 0
        for packet in packets:
            if packet.spec.hypothesis == h:
                windows = [peak_window(t) for t in packet.block_ticks[:STF_BLOCKS]]
                cef = packet.block_ticks[NEGATED_GB_BLOCK]
                values = [window_max(ga_metric, arrivals, *w) for w in windows]
                peak = min(values + [window_max(gb_metric, arrivals, *peak_window(cef))])
                sidelobe = max(sidelobe, window_max(ga_metric, arrivals, packet.start_tick,
                                                    peak_window(cef)[1], windows))
                early_gb = max(early_gb, window_max(gb_metric, arrivals,
                                                    windows[-1][0], peak_window(cef)[0] - 1))
            else:
                cross = max(cross, window_max(ga_metric, arrivals, packet.start_tick,
                                              packet.end_tick + 40),
                            window_max(gb_metric, arrivals, packet.start_tick,
                                       packet.end_tick + 40))
        rows.append((peak, sidelobe, early_gb, cross))
    return rows


def choose_thresholds(views, packets, defaults, tight=False):
    # The metric swings by a factor of two from block to block with the
    # carrier phase, so the threshold sits midway, on a log scale,
    # between the weakest own peak and the strongest metric elsewhere.
    # A tight threshold sits just above the strongest metric elsewhere
    # instead, so that sidelobes come within a few metric bits of it.
    # A hypothesis without a packet keeps the workload's threshold.
    thresholds = list(defaults)
    for h, (peak, sidelobe, early_gb, cross) in enumerate(margins(views, packets)):
        worst = max(sidelobe, early_gb, cross)
        if peak and tight:
            thresholds[h] = min(round(worst * TIGHT_MARGIN), peak - 1)
        elif peak:
            thresholds[h] = round(math.sqrt(peak * worst))
    return tuple(thresholds)


# ====================================================================
# Checks on the model's run
# ====================================================================

class GuardError(Exception):
    def __init__(self, packet, reason, step=SHIFT_STEP):
        super().__init__(f"packet {packet}: {reason}")
        self.packet = packet
        self.step = step


def packet_at(packets, tick):
    """The last packet that started by this tick."""
    started = [index for index, packet in enumerate(packets) if packet.start_tick <= tick]
    return started[-1] if started else 0


def check_guards(result, packets):
    """Keep the cases clear of the choices the specification leaves open."""
    raw_ga = set(result.raw_ga_events)
    raw_gb = set(result.raw_gb_events)

    # Mask edge: masked at the register input or at its output
    for arm in result.arms:
        for tick, h in raw_ga:
            if arm + model.MASK_CYCLES - 2 <= tick <= arm + model.MASK_CYCLES + 4:
                raise GuardError(packet_at(packets, tick), f"Ga hit at the mask end, tick {tick}")

    # Estimator sum read in the cycle after a block end, or holding a
    # cycle next to the end of a clear
    clear_edges = [arm + model.MASK_CYCLES for arm in result.arms]
    clear_edges += [tick for tick, *_ in result.decisions]
    for tick, *_ in result.selections:
        packet = packet_at(packets, tick)
        phase = tick % model.BLOCK_CYCLES

        # An edge packet is moved until its selection reads the sums in
        # the first cycle of a block, the cycle in which they change
        if packets[packet].spec.edge_select:
            if phase != 0:
                raise GuardError(packet, f"selection off the block edge, tick {tick}",
                                 model.BLOCK_CYCLES - phase)
        elif phase in (0, 1, 2):
            raise GuardError(packet, f"selection at block edge, tick {tick}")
        block_start = tick - tick % model.BLOCK_CYCLES
        if any(block_start - 2 * model.BLOCK_CYCLES - 2 <= edge <= block_start + 1
               for edge in clear_edges):
            raise GuardError(packet_at(packets, tick), f"clear inside the sums, tick {tick}")

    # Loss against an accepted peak, inversion against a Gb hit
    for tick in result.losses:
        if any(t == tick for t, _ in raw_ga | raw_gb):
            raise GuardError(packet_at(packets, tick), f"hit in the loss cycle {tick}")
    for tick in result.inversions:
        if any(t == tick for t, _ in raw_gb):
            raise GuardError(packet_at(packets, tick), f"Gb hit at the inversion {tick}")


def detection_latencies(result, packets):
    """Largest latency per hypothesis, last block sample to dm_det."""
    flagged = [[] for _ in range(model.HYPOTHESES)]
    for tick, mask in result.det:
        for h in range(model.HYPOTHESES):
            if mask >> h & 1:
                flagged[h].append(tick)
    latencies = {}
    for packet in packets:
        h = packet.spec.hypothesis
        for last in packet.block_ticks[:STF_BLOCKS]:
            later = [tick for tick in flagged[h] if last < tick <= last + 2 * LATENCY_BOUND]
            if not later:
                raise ValueError(f"H{h} block ending in tick {last} is not detected")
            latencies[h] = max(latencies.get(h, 0), later[0] - last)
    return latencies


def check_run(scenario, result, packets):
    silent = scenario.thresholds == (THRESHOLD_MAX,) * model.HYPOTHESES
    expected = [] if silent else [packet.spec.hypothesis for packet in packets]
    decided = [] if silent else [packet for packet in packets if packet.spec.inverted]
    lost = [packet for packet in packets if not packet.spec.inverted]

    winners = [winner for _, winner, *_ in result.selections]
    if winners != expected:
        raise ValueError(f"{scenario.name}: winners {winners}, expected {expected}")
    if [hyp for _, _, hyp, *_ in result.descriptors] != [p.spec.hypothesis for p in decided]:
        raise ValueError(f"{scenario.name}: descriptors {result.descriptors}")
    if len(result.losses) != len(lost):
        raise ValueError(f"{scenario.name}: losses {result.losses}")

    # Decision on the first CEF block, and silence after the track
    for packet, (tick, *_) in zip(decided, result.decisions):
        cef = packet.block_ticks[NEGATED_GB_BLOCK]
        if not cef < tick <= cef + DECISION_ALLOWANCE:
            raise ValueError(f"{scenario.name}: decision in tick {tick}, CEF block ends {cef}")
        following = packets.index(packet) + 1
        track_end = tick + model.TRACK_UNIT * scenario.track
        if following < len(packets) and packets[following].start_tick - track_end < 400:
            raise ValueError(f"{scenario.name}: packet {following} starts too soon")


# ====================================================================
# Case files
# ====================================================================

HEADER = "# Generated by model/make_cases.py from the reference model, do not edit\n"


def afe_line(valid, lanes):
    return f"{valid:1X}{model.pack_word(lanes):020X}"


def case_file(folder, name):
    out = open(folder / name, "w")
    out.write(HEADER)
    return out


def write_case(name, scenario, valid, lanes, packets, cycles, result, figure, window,
               commits=()):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    with case_file(folder, "afe.hex") as out:
        for line in range(cycles):
            out.write(afe_line(int(valid[line]), lanes[line]) + "\n")

    with case_file(folder, "config.txt") as out:
        out.write(f"qual {scenario.qual}\n")
        out.write(f"track {scenario.track}\n")
        for h, value in enumerate(scenario.thresholds):
            out.write(f"thresh{h} {value}\n")
        out.write(f"arm_tick {ARM_TICK}\n")
        out.write(f"first_tick {FIRST_TICK}\n")

    with case_file(folder, "dm.hex") as out:
        out.writelines(f"{word:020X}\n" for _, word in result.dm)
    with case_file(folder, "desc.txt") as out:
        out.writelines(f"{mode} {hyp} {time} {freq:06X}\n"
                       for _, mode, hyp, time, freq in result.descriptors)
    with case_file(folder, "det.txt") as out:
        out.writelines(f"{tick} {mask:02X}\n" for tick, mask in result.det)
    with case_file(folder, "peak.txt") as out:
        out.write(f"selections {len(result.selections)}\n")
        out.writelines(f"{tick} {winner} {metric}\n"
                       for tick, winner, *_, metric in result.selections)

    with case_file(folder, "meta.txt") as out:
        out.write(f"cycles {cycles}\n")
        for packet in packets:
            h = packet.spec.hypothesis
            out.write(f"packet {h} {packet.start_tick} {packet.end_tick}\n")
            for tick in packet.block_ticks[:STF_BLOCKS]:
                out.write(f"block {h} {tick}\n")
        for tick in commits:
            out.write(f"commit {tick}\n")
        out.write(f"figure detect_latency_cycles {figure}\n")
        if window:
            out.write(f"window {window[0]} {window[1]}\n")


# ====================================================================
# Detection flags after a commit
# ====================================================================

# Random samples on every lane from FIRST_TICK, so that nearly every
# word of every bank hits Ga, and a short track, so that the case holds
# many decisions. H6 sits at threshold 1, which a word of nonzero
# samples always passes, so H6 hits on every word after the refill.
COMMIT_CASE       = "commit_det"
COMMIT_CYCLES     = 9000
COMMIT_QUAL       = 1
COMMIT_TRACK      = 2
COMMIT_THRESHOLDS = (10, 10, 10, 10, 30, 30, 1)
COMMIT_MAGNITUDE  = (20, 40)
COMMIT_HIT_SHARE  = 0.95
COMMIT_DECISIONS  = 5


def random_lanes(seed, cycles, magnitude):
    """Samples of random sign and magnitude on every lane from FIRST_TICK."""
    rng = np.random.default_rng(seed)
    low, high = magnitude
    lanes = np.zeros((cycles, model.LANES, 2), dtype=np.int64)
    shape = (cycles - FIRST_TICK, model.LANES, 2)
    lanes[FIRST_TICK:] = rng.integers(low, high + 1, shape) * rng.choice([-1, 1], shape)
    return lanes


def commit_case():
    lanes = random_lanes(17, COMMIT_CYCLES, COMMIT_MAGNITUDE)
    valid = np.ones(COMMIT_CYCLES, dtype=np.int64)
    scenario = Scenario(COMMIT_CASE, [], COMMIT_TRACK, 17, COMMIT_THRESHOLDS, qual=COMMIT_QUAL)

    streams = model.front_end(valid, lanes)
    for h in range(model.HYPOTHESES):
        ma = model.bank_metrics(streams[h], model.LENGTHS[h]).ma.max(axis=1)
        arrivals = arrival_ticks(h, len(ma))
        share = float((ma[arrivals > FIRST_TICK + model.MASK_CYCLES] >= COMMIT_THRESHOLDS[h]).mean())
        if share < (1.0 if h == 6 else COMMIT_HIT_SHARE):
            raise ValueError(f"{COMMIT_CASE}: H{h} hits {share:.3f} of its words")

    config = model.Config(qual=COMMIT_QUAL, track=COMMIT_TRACK, thresholds=COMMIT_THRESHOLDS)
    result = model.simulate(valid, lanes, config, {ARM_TICK - 1: "arm"}, COMMIT_CYCLES, streams)
    commits = [tick for tick, *_ in result.decisions]
    if len(commits) < COMMIT_DECISIONS:
        raise ValueError(f"{COMMIT_CASE}: {len(commits)} decisions")

    # H6 holds a hit in its event register in the cycle after each
    # decision, so its flag follows one cycle later.
    flags = dict(result.det)
    for tick in commits:
        if not flags.get(tick + 2, 0) >> 6 & 1:
            raise ValueError(f"{COMMIT_CASE}: no H6 flag two cycles after the decision in {tick}")
        late = [t for t in flags if tick + 3 <= t <= tick + model.TRACK_UNIT * COMMIT_TRACK
                + model.MASK_CYCLES + 2]
        if late:
            raise ValueError(f"{COMMIT_CASE}: flags {late} after the decision in {tick}")

    write_case(COMMIT_CASE, scenario, valid, lanes, [], COMMIT_CYCLES, result, 0, None, commits)
    second = [flags[tick + 2] for tick in commits]
    print(f"{COMMIT_CASE}: {COMMIT_CYCLES} cycles, {len(result.dm)} output words, "
          f"{len(result.descriptors)} descriptors, {len(result.det)} det cycles")
    print(f"  decisions in ticks {commits}")
    print("  flags two cycles after them " + " ".join(f"{mask:07b}" for mask in second))


# ====================================================================
# Sign inversion on small peaks
# ====================================================================

# Random samples of small amplitude on every lane, with every threshold
# but the case's hypothesis at its maximum, so that it wins every
# selection. Its Ga values stay within a few tens and take both signs,
# so that one wrong high value bit, such as weight 32 at H1 or 512 at
# H4, can turn the sign of the inversion test. Their peaks fall on
# every lane, so the test meets peaks at N - 1, N and N + 1 samples.
# Each decision follows an inversion, so every decision counts one such
# test.
@dataclass
class InversionCase:
    name: str
    hypothesis: int
    seed: int
    cycles: int
    threshold: int
    decisions: int


INVERSION_CASES = (
    InversionCase("inversion_h1", 1, 18, 9000, 12, 10),
    InversionCase("inversion_h4", 4, 26, 6000, 16, 5),
)
INVERSION_QUAL      = 1
INVERSION_TRACK     = 2
INVERSION_MAGNITUDE = (10, 24)
INVERSION_VALUE_MAX = 63


def inversion_case(case):
    h = case.hypothesis
    lanes = random_lanes(case.seed, case.cycles, INVERSION_MAGNITUDE)
    valid = np.ones(case.cycles, dtype=np.int64)
    thresholds = tuple(case.threshold if other == h else THRESHOLD_MAX
                       for other in range(model.HYPOTHESES))
    scenario = Scenario(case.name, [], INVERSION_TRACK, case.seed, thresholds,
                        qual=INVERSION_QUAL)

    # Ga values at the peak lane
    streams = model.front_end(valid, lanes)
    table = model.word_events(model.bank_metrics(streams[h], model.LENGTHS[h]), case.threshold)
    hits = [word for word, hit in enumerate(table.ga_hit) if hit]
    largest = max(max(abs(table.ga_real[word]), abs(table.ga_imag[word])) for word in hits)
    if largest > INVERSION_VALUE_MAX:
        raise ValueError(f"{case.name}: H{h} Ga value component {largest}")
    lane_count = [sum(1 for word in hits if table.ga_lane[word] == lane)
                  for lane in range(model.LANES)]
    negative = sum(1 for word in hits if table.ga_real[word] < 0)

    config = model.Config(qual=INVERSION_QUAL, track=INVERSION_TRACK, thresholds=thresholds)
    result = model.simulate(valid, lanes, config, {ARM_TICK - 1: "arm"}, case.cycles, streams)
    winners = {winner for _, winner, *_ in result.selections}
    if winners != {h}:
        raise ValueError(f"{case.name}: winners {sorted(winners)}")
    commits = [tick for tick, *_ in result.decisions]
    if len(commits) < case.decisions:
        raise ValueError(f"{case.name}: {len(commits)} decisions")

    write_case(case.name, scenario, valid, lanes, [], case.cycles, result, 0, None, commits)
    print(f"{case.name}: {case.cycles} cycles, {len(result.dm)} output words, "
          f"{len(result.descriptors)} descriptors, {len(result.det)} det cycles")
    print(f"  {len(result.selections)} selections of H{h}, {len(result.inversions)} inversions, "
          f"{len(result.losses)} losses, decisions in ticks {commits}")
    print(f"  H{h} Ga hits on {len(hits)} words, by lane " + " ".join(map(str, lane_count))
          + f", {negative} with a negative real part, largest value component {largest}")


# ====================================================================
# Main
# ====================================================================

def run_scenario(scenario, defaults):
    shifts = [0] * len(scenario.packets)
    for _ in range(12):
        valid, lanes, packets, cycles = build_stimulus(scenario, shifts)
        streams = model.front_end(valid, lanes)
        views = bank_views(streams)
        if scenario.thresholds is None:
            scenario.thresholds = choose_thresholds(views, packets, defaults, scenario.tight)
        config = model.Config(qual=scenario.qual, track=scenario.track,
                              thresholds=scenario.thresholds)
        result = model.simulate(valid, lanes, config, {ARM_TICK - 1: "arm"}, cycles, streams)
        try:
            check_guards(result, packets)
        except GuardError as error:
            print(f"  {scenario.name}: {error}, moved by {error.step} ticks")
            shifts[error.packet] += error.step
            continue
        check_run(scenario, result, packets)
        full_scale = any(packet.spec.amplitude > 128 for packet in packets)
        if full_scale and (lanes.min(), lanes.max()) != (-128, 127):
            raise ValueError(f"{scenario.name}: input does not reach full scale")
        return valid, lanes, packets, cycles, result, views
    raise RuntimeError(f"{scenario.name}: no placement clear of the guards")


def main():
    defaults = (0,) * model.HYPOTHESES
    for scenario in scenarios():
        valid, lanes, packets, cycles, result, views = run_scenario(scenario, defaults)
        if scenario.name == "workload":
            defaults = scenario.thresholds

        latencies = detection_latencies(result, packets) if result.det else {}
        figure = max(latencies.values()) if latencies else 0
        window = None
        if scenario.name == "workload":
            winner, first, last, words = result.output_runs[-1]
            assert winner == 6
            window = (first, last)
        write_case(scenario.name, scenario, valid, lanes, packets, cycles, result, figure, window)

        print(f"{scenario.name}: {cycles} cycles, {len(result.dm)} output words, "
              f"{len(result.descriptors)} descriptors, {len(result.det)} det cycles")
        for tick, winner, sums, theta, freq, metric in result.selections:
            print(f"  select H{winner} in tick {tick}, sum ({sums[0]}, {sums[1]}), "
                  f"F {freq:06X}, PEAK {model.peak_word(winner, metric):04X}")
        for tick, mode, hyp, time, freq in result.descriptors:
            print(f"  descriptor in tick {tick}: mode {mode} hyp {hyp} time {time} F {freq:06X}")
        for tick in result.losses:
            print(f"  loss in tick {tick}")
        if latencies:
            print("  latency " + ", ".join(f"H{h} {latencies[h]}" for h in sorted(latencies))
                  + f" (bound {LATENCY_BOUND})")
            if figure > LATENCY_BOUND:
                print(f"  latency {figure} exceeds the bound")
                sys.exit(1)
        if window:
            words = result.output_runs[-1][3]
            rate = model.LANES * words * CORE_CLOCK_GHZ / (window[1] - window[0] + 1)
            print(f"  quad output ticks {window[0]} to {window[1]}, {words} words, "
                  f"{rate:.3f} Gsps")
        print("  hyp  thresh   peak  sidelobe  early_gb  cross   margin")
        for h, (peak, sidelobe, early_gb, cross) in enumerate(margins(views, packets)):
            threshold = scenario.thresholds[h]
            worst = max(sidelobe, early_gb, cross)
            below = f"{peak / threshold:4.2f}" if peak else "   -"
            above = f"{threshold / worst:4.2f}" if worst else "   -"
            print(f"  H{h}  {threshold:6d} {peak:6d} {sidelobe:9d} {early_gb:9d} {cross:6d}"
                  f"   {below} {above}")


if __name__ == "__main__":
    main()
    commit_case()
    for case in INVERSION_CASES:
        inversion_case(case)
