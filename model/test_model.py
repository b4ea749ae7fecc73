#!/usr/bin/env python3
# ====================================================================
# test_model.py
# Self-checks of the golay_sync reference model
# ====================================================================

import math
import sys

import numpy as np

import golay_sync_model as model

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(("ok    " if passed else "FAIL  ") + name + ("" if passed else ": " + detail))


def direct_correlation(q, sequence):
    """a(n) = sum of q(n - N + 1 + i) * G(i), zero before the first sample."""
    length = q.shape[1]
    return np.stack([np.convolve(row, sequence[::-1])[:length] for row in q])


def correlator_matches(length, q, delays, weights):
    ga, gb = model.golay_pair(length)
    a, b = model.golay_correlate(q, delays, weights)
    return (np.array_equal(a, direct_correlation(q, ga))
            and np.array_equal(b, direct_correlation(q, gb)))


def correlator_mismatch(length, q, delays, weights):
    ga, gb = model.golay_pair(length)
    a, b = model.golay_correlate(q, delays, weights)
    a_direct = direct_correlation(q, ga)
    b_direct = direct_correlation(q, gb)
    if np.array_equal(a, -a_direct) and np.array_equal(b, -b_direct):
        return "outputs are the negated correlations"
    return f"{int((a != a_direct).sum())} Ga and {int((b != b_direct).sum())} Gb values differ"


def complementary(ga, gb):
    length = len(ga)
    total = np.correlate(ga, ga, "full") + np.correlate(gb, gb, "full")
    expected = np.zeros(2 * length - 1, dtype=np.int64)
    expected[length - 1] = 2 * length
    return np.array_equal(total, expected)


def angle_error(x, y, angles=model.CORDIC_ANGLES):
    """CORDIC angle minus atan2, in units of 2^-24 turn."""
    theta = model.cordic_angle(x, y, angles)
    reference = math.atan2(y, x) / (2 * math.pi) * (1 << 24)
    return (theta - reference + (1 << 23)) % (1 << 24) - (1 << 23)


def angle_bound(x, y):
    # 16 angle LSB for the table and the last step, plus 8 input LSB at
    # the vector's length. x and y carry no fractional bits, so every
    # shift truncates by up to one input LSB.
    return 16 + 8 * (1 << 24) / (2 * math.pi * math.hypot(x, y))


rng = np.random.default_rng(7)

# ====================================================================
# Golay pairs
# ====================================================================

for length in (128, 256, 512):
    ga, gb = model.golay_pair(length)
    check(f"N={length} Ga and Gb are complementary", complementary(ga, gb))

ga, _ = model.golay_pair(128)
check("complementary test rejects (Ga, Ga)", not complementary(ga, ga))

# IEEE 802.11ad-2012, section 21.11: the table of Ga128 lists the sent
# chips, A7(127) first. A7 from n = 0 is the sequence read backwards.
STANDARD_GA128_FIRST = (+1, +1, -1, -1, -1, -1, -1, -1, -1, +1)
STANDARD_A7_FIRST    = (+1, -1, -1, +1, -1, +1, -1, +1)
check("Ga128 starts as in IEEE 802.11ad-2012, section 21.11",
      tuple(ga[:10].tolist()) == STANDARD_GA128_FIRST, f"first chips {ga[:10].tolist()}")
check("Ga128 ends with A7(0) onwards read backwards",
      tuple(ga[::-1][:8].tolist()) == STANDARD_A7_FIRST, f"last chips {ga[-8:].tolist()}")

# ====================================================================
# Correlators against direct correlation (R1)
# ====================================================================

for length in (128, 256, 512):
    delays, weights = model.golay_vectors(length)
    ga, gb = model.golay_pair(length)
    symbol = np.array([[3], [-2]], dtype=np.int64)

    for name, sequence in (("Ga", ga), ("Gb", gb)):
        q = np.concatenate([np.zeros((2, 37), dtype=np.int64), symbol * sequence,
                            np.zeros((2, 50), dtype=np.int64)], axis=1)
        check(f"N={length} {name} input: recursion equals direct correlation",
              correlator_matches(length, q, delays, weights),
              correlator_mismatch(length, q, delays, weights))

        # Last sample of the block carries N * q on its own output
        a, b = model.golay_correlate(q, delays, weights)
        peak = (a if name == "Ga" else b)[:, 37 + length - 1]
        check(f"N={length} {name} input: peak is N*q on the last sample",
              np.array_equal(peak, length * symbol[:, 0]),
              f"peak {peak.tolist()}, expected {(length * symbol[:, 0]).tolist()}")

    # A block in the recursion's own order is not the sent one
    q = np.concatenate([np.zeros((2, 37), dtype=np.int64), symbol * ga[::-1],
                        np.zeros((2, 50), dtype=np.int64)], axis=1)
    a, _ = model.golay_correlate(q, delays, weights)
    reversed_peak = int(np.abs(a[0]).max())
    check(f"N={length} Ga block in the recursion's order gives no peak ({reversed_peak} "
          f"against {3 * length})", reversed_peak < 3 * length // 2)

    q = rng.integers(-4, 4, size=(2, 4 * length), dtype=np.int64)
    check(f"N={length} random input: recursion equals direct correlation",
          correlator_matches(length, q, delays, weights),
          correlator_mismatch(length, q, delays, weights))

    # The longest delay at the input turns the Gb output into a convolution
    q = np.concatenate([gb[None, :], np.zeros((1, length), dtype=np.int64)])
    _, b_reverse = model.golay_correlate(q, delays[::-1], weights[::-1])
    _, b_forward = model.golay_correlate(q, delays, weights)
    reverse_peak = int(np.abs(b_reverse[0]).max())
    forward_peak = int(np.abs(b_forward[0]).max())
    check(f"N={length} reverse stage order loses the Gb peak ({reverse_peak} against "
          f"{forward_peak})", forward_peak == length and reverse_peak < length // 2)

    wrong = list(weights)
    wrong[4] = -wrong[4]
    q = rng.integers(-4, 4, size=(2, 4 * length), dtype=np.int64)
    check(f"N={length} comparison rejects a wrong weight vector",
          not correlator_matches(length, q, delays, tuple(wrong)))

# ====================================================================
# Correlator widths
# ====================================================================

# Each stage output is a signed sum of 3-bit samples, so its range
# follows from the sign pattern of its coefficients. The sign carried
# inside the stages is free, so a branch fits when it or its negation
# does.
def fits_bits(coefficients, bits):
    positive = int((coefficients > 0).sum())
    negative = int((coefficients < 0).sum())
    return any(4 * high + 3 * low <= (1 << (bits - 1)) and 3 * high + 4 * low < (1 << (bits - 1))
               for high, low in ((positive, negative), (negative, positive)))


registers = {}
for length in (128, 256, 512):
    delays, weights = model.golay_vectors(length)
    fits = True
    for stage in range(1, len(delays) + 1):
        previous = model.golay_pair(1 << (stage - 1), delays[:stage - 1], weights[:stage - 1])
        fits &= all(fits_bits(branch, 2 + stage) for branch in previous)
    registers[length] = sum(2 * step * (2 + stage)
                            for stage, step in enumerate(delays, start=1))
    check(f"N={length} delay-line stages fit 2+k bits", fits)

check(f"delay-line registers {registers[128]}, {registers[256]}, {registers[512]}",
      (registers[128], registers[256], registers[512]) == (2026, 4586, 10218))

ga, gb = model.golay_pair(512)
worst = max(3 * int((g > 0).sum()) + 4 * int((g < 0).sum()) for g in (ga, gb))
check(f"N=512 correlation fits 13-bit I and Q and metric ({worst} per part)",
      2 * worst < (1 << 13) and worst < (1 << 12))

check("estimator sum b1 + b2 fits 19 bits",
      2 * model.BLOCK_CYCLES * model.LANES * 2 * 8 * 8 < (1 << 18))

# ====================================================================
# CORDIC
# ====================================================================

worst_ratio = 0.0
for _ in range(20000):
    magnitude = 2 ** rng.uniform(7, 20)
    angle = rng.uniform(-math.pi, math.pi)
    x = int(round(magnitude * math.cos(angle)))
    y = int(round(magnitude * math.sin(angle)))
    worst_ratio = max(worst_ratio, abs(angle_error(x, y)) / angle_bound(x, y))
check(f"CORDIC against atan2 over random vectors (worst {worst_ratio:.2f} of bound)",
      worst_ratio <= 1.0)

axes = [(1 << 20, 0), (0, 1 << 20), (-(1 << 20), 0), (0, -(1 << 20)),
        (-(1 << 20), 1), (-(1 << 20), -1), (-1000, 0), (1000, -1000)]
check("CORDIC on the axes and the negative x axis",
      all(abs(angle_error(x, y)) <= angle_bound(x, y) for x, y in axes))

wrong_angles = tuple(model.rounded((1 << 24) * 2.0 ** -i / (2 * math.pi)) for i in range(20))
worst_wrong = max(abs(angle_error(x, y, wrong_angles)) / angle_bound(x, y)
                  for x, y in [(100000, 70000), (-50000, 90000), (3000, -200000)])
check(f"CORDIC check rejects a wrong angle table ({worst_wrong:.1f} of bound)",
      worst_wrong > 1.0)

theta = model.cordic_angle(-200000, -100)
check("frequency word of a negative angle", model.frequency_word(theta, 512)
      == (-(theta >> 9)) % (1 << 24) and model.frequency_word(theta, 512) < (1 << 23))

# ====================================================================
# NCO table
# ====================================================================

exact = model.NCO_AMPLITUDE * np.cos(2 * np.pi * np.arange(1024) / 1024) + 0.5
margin = np.abs(exact - np.round(exact)).min()
check(f"NCO table has no rounding tie within floating point ({margin:.4f})", margin > 1e-6)
check("NCO table fits 10-bit signed",
      max(np.abs(model.NCO_COS).max(), np.abs(model.NCO_SIN).max()) <= 511)

# ====================================================================
# Splitter
# ====================================================================

centres = (-3 / 8, -1 / 8, 1 / 8, 3 / 8)
words = 400
n = np.arange(words * model.LANES)
leaks = []
gains = []
for band, centre in enumerate(centres):
    tone = 90 * np.exp(2j * np.pi * centre * n)
    lanes = np.stack([np.round(tone.real), np.round(tone.imag)], axis=-1)
    lanes = lanes.astype(np.int64).reshape(words, model.LANES, 2)
    streams = model.front_end(np.ones(words, dtype=np.int64), lanes)
    level = [np.abs(streams[h][:, 200:1000]).max() for h in range(4)]
    gains.append(level[band])
    leaks.append(max(level[h] for h in range(4) if h != band))
check(f"sub-band tones reach their own C stream (gain {min(gains)} of 90, leak "
      f"{max(leaks)})", min(gains) >= 85 and max(leaks) <= 10)

constant = np.full((64, model.LANES, 2), 100, dtype=np.int64)
stream = model.halfband_decimate(model.sample_input(np.ones(64, dtype=np.int64), constant))
check("half-band gain is one at DC", np.all(stream[:, 20:100] == 100))

# ====================================================================
# Chip rotation
# ====================================================================

def quarter_turns(stream, turns):
    """Multiply every sample by (-j)^turns, exactly."""
    real, imag = stream
    for _ in range(turns % 4):
        real, imag = imag, -real
    return np.stack([real, imag])


def integer_stream(signal):
    return np.stack([np.round(signal.real), np.round(signal.imag)]).astype(np.int64)


# A block sent with chip n turned by j^n, starting at any sample s,
# correlates exactly as the same block sent unturned with its carrier
# turned by (-j)^s. Without the removal it reaches about a third.
for length in (128, 256, 512):
    ga, gb = model.golay_pair(length)
    delays, weights = model.golay_vectors(length)
    lead = 41
    chips = np.concatenate([ga, gb])
    n = np.arange(len(chips))
    exact = True
    ratios = []
    for phase in range(4):
        start = lead + phase
        plain = np.zeros(start + len(chips) + 20, dtype=complex)
        plain[start:start + len(chips)] = 70 * chips * np.exp(0.3j)
        turned = plain.copy()
        turned[start:start + len(chips)] *= 1j ** (n % 4)
        a, b = model.golay_correlate(model.quantize(model.remove_chip_rotation(integer_stream(turned))),
                                     delays, weights)
        reference = quarter_turns(integer_stream(plain), start)
        a_ref, b_ref = model.golay_correlate(model.quantize(reference), delays, weights)
        exact &= np.array_equal(a, a_ref) and np.array_equal(b, b_ref)
        unremoved, _ = model.golay_correlate(model.quantize(integer_stream(turned)), delays, weights)
        peak = int(np.abs(a_ref[:, start + length - 1]).sum())
        ratios.append(int(np.abs(unremoved).sum(axis=0).max()) / peak)
    check(f"N={length} turned Ga and Gb correlate exactly as unturned ones at a quarter-turned "
          "carrier, at every start phase", exact)
    check(f"N={length} without the removal a turned Ga reaches at most {max(ratios):.2f} of its peak",
          max(ratios) < 0.45, f"ratios {ratios}")

# Through the splitter the equality is close, not exact: its half-band
# filters see a rotated burst's spectrum a quarter of the stream's rate
# away. Median training-field peak of a rotated burst with the removal
# against the same burst unrotated without it, as release 2.0 took it.
band_centre = (-3 / 8, -1 / 8, 1 / 8, 3 / 8, -1 / 4, 1 / 4, 0.0)
chip_hold = (4, 4, 4, 4, 2, 2, 1)
for h in (0, 4):
    length = model.LENGTHS[h]
    hold = chip_hold[h]
    ga, _ = model.golay_pair(length)
    chips = np.concatenate([ga] * 12)
    k = np.arange(len(chips))
    ratios = []
    for amplitude in (25, 45, 90):
        for sub_chip in range(hold):
            first = 400 + sub_chip
            words = (first + hold * len(chips)) // model.LANES + 40
            medians = []
            for rotated in (True, False):
                wave = np.repeat(chips * (1j ** (k % 4) if rotated else 1), hold)
                n = np.arange(len(wave))
                signal = np.zeros(words * model.LANES, dtype=complex)
                signal[first:first + len(wave)] = amplitude * wave * np.exp(
                    1j * (2 * np.pi * band_centre[h] * n + 0.7))
                lanes = np.stack([np.round(signal.real), np.round(signal.imag)], axis=-1)
                lanes = np.clip(lanes, -128, 127).astype(np.int64).reshape(words, model.LANES, 2)
                stream = model.front_end(np.ones(words, dtype=np.int64), lanes)[h]
                if rotated:
                    stream = model.remove_chip_rotation(stream)
                a, _ = model.golay_correlate(model.quantize(stream), *model.golay_vectors(length))
                metric = np.abs(a).sum(axis=0)
                start = (first + 15) // hold
                medians.append(np.median([metric[start + b * length - length // 2:
                                                 start + b * length + length // 2].max()
                                          for b in range(3, 11)]))
            ratios.append(medians[0] / medians[1])
    check(f"H{h} rotated burst through the splitter peaks at {min(ratios):.2f} to "
          f"{max(ratios):.2f} of the unrotated one in release 2.0", 0.8 <= min(ratios)
          and max(ratios) <= 1.4, f"ratios {ratios}")

stream = np.array([[3, -128, 0, -1, 127], [-128, 3, -1, 0, 1]], dtype=np.int64)
check("removal turns sample n by (-j)^n exactly",
      model.remove_chip_rotation(stream).tolist() == [[3, 3, 0, 0, 127], [-128, 128, 1, -1, 1]],
      f"{model.remove_chip_rotation(stream).tolist()}")
check("-(-128) saturates as 128", model.quantize(np.array([128, -128])).tolist() == [3, -4])

silence = np.zeros((2, 2000), dtype=np.int64)
check("silence gives zero correlations after the removal",
      not np.any(model.golay_correlate(model.quantize(model.remove_chip_rotation(silence)),
                                       *model.golay_vectors(512))))

# ====================================================================
# Mask and refill
# ====================================================================

# After an arm in tick c every delay line must hold only words that
# arrived from c + 1 before the last masked event register (c + 129).
covered = True
for h in range(model.HYPOTHESES):
    span = model.LENGTHS[h]
    for arm in range(1000, 1004):
        first = next(w for w in range(2000) if model.arrival_tick(h, w) >= arm + 1)
        clean = first + math.ceil((span - 1) / model.LANES) + 1
        event = model.arrival_tick(h, clean) + model.EVENT_DELAY[h]
        covered &= event <= arm + model.MASK_CYCLES + 1
check("mask covers the delay-line refill at every strobe phase", covered)

# ====================================================================
# One H6 packet through the whole block
# ====================================================================

length = 512
ga, gb = model.golay_pair(length)
chips = np.concatenate([ga] * 6 + [-ga, -gb, -ga, gb, -ga, -gb, ga, -gb, -ga, -gb]
                       + [rng.choice([-1, 1], 3000)])
offset = 1.3e6 / 7.04e9
start = 600 * model.LANES + 2
total = 3000
signal = np.zeros(total * model.LANES, dtype=complex)
k = np.arange(len(chips))
signal[start:start + len(chips)] = 90 * chips * 1j ** (k % 4) * np.exp(2j * np.pi * offset * k + 0.4j)
lanes = np.stack([np.round(signal.real), np.round(signal.imag)], axis=-1)
lanes = lanes.astype(np.int64).reshape(total, model.LANES, 2)
config = model.Config(qual=3, track=40, thresholds=(4000,) * 6 + (1500,))
result = model.simulate(np.ones(total, dtype=np.int64), lanes, config, {100: "arm"}, total)

check("H6 packet: one selection of H6 and one decision",
      [s[1] for s in result.selections] == [6] and len(result.descriptors) == 1,
      f"selections {result.selections}, descriptors {result.descriptors}")
if result.descriptors and result.selections:
    _, mode, hyp, time, freq = result.descriptors[0]
    first_word = (result.output_runs[0][1] - model.OUTPUT_DELAY - model.TRANSPORT_DELAY)
    cef_start = start + model.LANES + 7 * length
    check("H6 packet: descriptor time is the first CEF sample",
          time == cef_start - model.LANES * first_word and mode == 2 and hyp == 6,
          f"time {time}, expected {cef_start - model.LANES * first_word}")
    expected = (-offset * (1 << 24)) % (1 << 24)
    error = (freq - expected + (1 << 23)) % (1 << 24) - (1 << 23)
    # Flooring to 4 bits before the products pulls the angle towards zero
    check(f"H6 packet: frequency word within 5% of the offset ({error:+.0f} of "
          f"{expected - (1 << 24):.0f} LSB)", abs(error) < 0.05 * offset * (1 << 24))
    check("H6 packet: output from selection + 22 to the end of the track, every cycle",
          result.output_runs[0][3] == result.output_runs[0][2] - result.output_runs[0][1] + 1
          and result.output_runs[0][1] == result.selections[0][0] + model.RUN_DELAY
          + model.OUTPUT_DELAY
          and result.output_runs[0][2] == result.decisions[0][0] + 16 * 40 + model.OUTPUT_DELAY)

later = model.simulate(np.ones(total, dtype=np.int64), lanes, config, {400: "arm"}, total)
check("outputs do not depend on the arm cycle in the silence",
      (later.dm, later.det, later.descriptors) == (result.dm, result.det, result.descriptors))

# The selection keeps the metric of the winner's qualifying peak, which
# the bank reports one cycle before dm_det shows it.
if result.selections:
    tick, winner, *_, metric = result.selections[0]
    flags = [t for t, mask in result.det if mask >> 6 & 1 and t <= tick]
    word = model.word_arriving(6, flags[-1] - model.DETECT_DELAY - model.EVENT_DELAY[6])
    stream = model.front_end(np.ones(total, dtype=np.int64), lanes)[6]
    peak_metric = int(model.bank_metrics(stream, length).ma[word].max())
    check(f"H6 packet: PEAK of the selection is the third flagged peak ({metric} against "
          f"{peak_metric})", len(flags) == 3 and flags[-1] == tick and metric == peak_metric
          and model.peak_word(winner, metric) == 0xC000 | peak_metric)

# ====================================================================
# Sign inversion across a sample
# ====================================================================

# The same chips on samples n and n + 1 leave the removal turned by -j
# against each other, so a periodic peak one sample late or early must
# be turned back before the product is judged.
value = (40, -25)
late = (value[1], -value[0])
early = (-value[1], value[0])
check("inversion product of a peak one sample late or early, same sign",
      model.inversion_product(late, value, 1) > 0 and model.inversion_product(early, value, -1) > 0
      and model.inversion_product(value, value, 0) > 0)
check("inversion product of a negated block one sample late or early",
      model.inversion_product((-late[0], -late[1]), value, 1) < 0
      and model.inversion_product((-early[0], -early[1]), value, -1) < 0)
check("a product of exactly zero is no inversion",
      model.inversion_product((25, 40), value, 0) == 0)

# Training field of the standard, rotated, with band-limited chips whose
# boundaries fall at a quarter, half or three quarters of a chip, and
# the same preamble with the chips on the samples as the time reference.
# The thresholds are a third to a half of the peak metric. On H6 a threshold
# below a quarter of it lets the side lobe one sample ahead of a peak
# split across two words be accepted instead of the peak, whose turn
# the test does not undo.
SINC_SPAN = 6


def shaped_preamble(h, sub_chip, phase, noise_seed):
    length = model.LENGTHS[h]
    hold = chip_hold[h]
    ga, gb = model.golay_pair(length)
    chips = np.concatenate([ga] * 8 + [-ga, -gb, -ga, gb, -ga])
    k = np.arange(len(chips))
    first = 1500
    words = (first + hold * len(chips)) // model.LANES + 400
    n = np.arange(words * model.LANES)
    position = (n - first) / hold - sub_chip
    wave = np.zeros(len(n), dtype=complex)
    for tap in range(-SINC_SPAN, SINC_SPAN + 1):
        index = np.floor(position).astype(np.int64) - tap
        inside = (index >= 0) & (index < len(chips))
        distance = position - index
        window = np.where(np.abs(distance) < SINC_SPAN,
                          0.5 + 0.5 * np.cos(np.pi * distance / SINC_SPAN), 0.0)
        wave[inside] += (chips * 1j ** (k % 4))[index[inside]] * np.sinc(distance[inside]) * window[inside]
    noise = np.random.default_rng(noise_seed).normal(0.0, 1.0, (len(n), 2))
    signal = 62 * wave * np.exp(1j * (2 * np.pi * band_centre[h] * n + phase))
    lanes = np.stack([signal.real, signal.imag], axis=-1) + noise
    lanes = np.clip(np.round(lanes), -128, 127).astype(np.int64).reshape(words, model.LANES, 2)
    threshold = 200 if h < 4 else 400 if h < 6 else 800
    thresholds = tuple(0x1FFF if g != h else threshold for g in range(7))
    config = model.Config(qual=3, track=40, thresholds=thresholds)
    return model.simulate(np.ones(words, dtype=np.int64), lanes, config, {100: "arm"}, words)


def shaped_outcomes(h, sub_chips, phases):
    """(decisions, inversions, time error in stream samples) of each preamble."""
    hold = chip_hold[h]
    outcomes = []
    for phase in phases:
        reference = shaped_preamble(h, 0.0, phase, 3)
        for sub_chip in sub_chips:
            result = shaped_preamble(h, sub_chip, phase, 3)
            error = None
            if len(result.descriptors) == 1 and len(reference.descriptors) == 1:
                first = result.output_runs[0][1]
                first_reference = reference.output_runs[0][1]
                shift = model.LANES * (first - first_reference) // hold
                error = (result.descriptors[0][3] + shift - reference.descriptors[0][3]
                         - sub_chip)
            outcomes.append((len(result.descriptors), len(result.inversions), error))
    return outcomes


phases = (0.3, 1.1, 1.9, 2.7, 3.5, 4.3, 5.1, 5.9)
mended = {h: shaped_outcomes(h, (0.25, 0.5, 0.75), phases) for h in range(7)}
good = all(decisions == 1 and inversions == 1 and error is not None and abs(error) <= 1
           for outcomes in mended.values() for decisions, inversions, error in outcomes)
errors = [error for outcomes in mended.values() for *_, error in outcomes if error is not None]
check(f"H0 to H6, chips a quarter, half and three quarters off the samples, {len(phases)} "
      "carrier phases: one inversion, one decision, time within one sample "
      f"({min(errors):+.2f} to {max(errors):+.2f})", good,
      f"{[(h, o) for h, outcomes in mended.items() for o in outcomes if o[:2] != (1, 1)]}")

# The same preambles judged on Re(v * conj(value_h)) alone lose some
# decisions, so they hold the case that the turn mends.
mended_product = model.inversion_product
model.inversion_product = lambda value, previous, offset: mended_product(value, previous, 0)
unturned = {h: shaped_outcomes(h, (0.5,), phases) for h in range(6)}
model.inversion_product = mended_product
lost = sum(decisions != 1 for outcomes in unturned.values() for decisions, *_ in outcomes)
check(f"without the turn, {lost} of {6 * len(phases)} preambles half a chip off get no "
      "single decision", lost > 0)

# ====================================================================
# PEAK metric held by the arbiter
# ====================================================================


def peak_events(first_sample, metrics, qual_change=None):
    """Steps H0 alone through periodic peaks; returns (arbiter, selection step)."""
    arbiter = model.ModeArbiter(model.Config(qual=3))
    arbiter.step(0, [None] * model.HYPOTHESES, [(0, 0)] * model.HYPOTHESES, "arm")
    peaks = {(first_sample + 128 * k) // model.LANES: (k, (first_sample + 128 * k) % model.LANES)
             for k in range(len(metrics))}
    selected_at = None
    for word in range(1, max(peaks) + 3):
        events = [None] * model.HYPOTHESES
        if word in peaks:
            k, lane = peaks[word]
            events[0] = model.WordEvent(word, True, lane, metrics[k], (metrics[k], 0), False, 0)
            if qual_change is not None and k == qual_change[0]:
                arbiter.config.qual = qual_change[1]
        else:
            events[0] = model.WordEvent(word, False, 0, 0, (0, 0), False, 0)
        if arbiter.step(word, events, [(0, 0)] * model.HYPOTHESES, None).selection:
            selected_at = word
    return arbiter, selected_at


arbiter, selected_at = peak_events(7, (300, 410, 520))
check("metric of the peak that brings the run to QUAL",
      arbiter.metric == 520 and selected_at == (7 + 256) // model.LANES + 1,
      f"metric {arbiter.metric}, selection in step {selected_at}")

# QUAL lowered to 2 in the cycle of the third peak: the run of 2 qualifies
# from the registers and the metric held is that of the second peak.
arbiter, selected_at = peak_events(7, (300, 410, 520), qual_change=(2, 2))
check("QUAL lowered during the search: the held metric, not the peak of that cycle",
      arbiter.metric == 410 and arbiter.trackers[0].metric == 520
      and selected_at == (7 + 256) // model.LANES,
      f"metric {arbiter.metric}, tracker {arbiter.trackers[0].metric}, step {selected_at}")

kept = []
for command in ("stop", "arm", "stop"):
    arbiter.step(1000 + len(kept), [None] * model.HYPOTHESES, [(0, 0)] * model.HYPOTHESES, command)
    kept.append(arbiter.metric)
check("stop and arm keep the metric and the winner", kept == [410] * 3 and arbiter.winner == 0)

# ====================================================================
# Summary
# ====================================================================

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
