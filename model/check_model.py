#!/usr/bin/env python3
# Fireworm-DPP model checks

import argparse
import math
import random
import re
import sys
import time
from math import comb
from pathlib import Path

import numpy as np

import fireworm_model as fm

INTERFACE_PATH = Path(__file__).resolve().parent.parent / "doc" / "interface.rst"
BREAKS = ("residual-window", "lfsr-feedback", "ring-map")
SWAP = [2, 3, 0, 1]
WORD_SCALE = np.array([1, 16, 256, 4096], dtype=np.int64)
REGION_INDEX = np.array(fm.REGION_OF_PIXEL)


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def expect(self, condition, label, detail=""):
        if condition:
            self.passed += 1
            print(f"  ok    {label}")
        else:
            self.failed.append(label)
            suffix = f" ({detail})" if detail else ""
            print(f"  FAIL  {label}{suffix}")


def section(title):
    print(f"\n{title}", flush=True)


# Deliberate faults

def apply_break(name):
    if name == "residual-window":
        fm.residual_window = lambda subframes: 2 * ((subframes - 1) // 2) - 1
    elif name == "lfsr-feedback":
        def wrong_step(state):
            feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 11)) & 1
            return ((state << 1) & 0xFFFF) | feedback
        fm.lfsr_step = wrong_step
    elif name == "ring-map":
        fields = list(fm.RING_FIELDS)
        first = fields.index(fm.ring_field("tap_weight1"))
        second = fields.index(fm.ring_field("tap_weight2"))
        fields[first] = fields[first]._replace(msb=71, lsb=60)
        fields[second] = fields[second]._replace(msb=83, lsb=72)
        fm.RING_FIELDS = tuple(fields)
    print(f"deliberate fault applied: {name}")


# LFSR

def check_lfsr(tally):
    section("LFSR")

    # Walk one full period from the reset seed
    start = fm.lfsr_load(0xACE1)
    state = fm.lfsr_step(start)
    visited = {start}
    steps = 1
    while state != start and steps <= 70000:
        visited.add(state)
        state = fm.lfsr_step(state)
        steps += 1
    tally.expect(steps == 65535, "period is 65,535", f"period {steps}")
    tally.expect(len(visited) == 65535 and 0 not in visited,
                 "every non-zero state is visited once")

    # Compare with the feedback polynomial x^16 + x^14 + x^13 + x^11 + 1
    exponents = (16, 14, 13, 11)
    state = 0xACE1
    agree = True
    for _ in range(5000):
        feedback = 0
        for exponent in exponents:
            feedback ^= (state >> (exponent - 1)) & 1
        expected = ((state << 1) & 0xFFFF) | feedback
        agree &= fm.lfsr_step(state) == expected
        state = expected
    tally.expect(agree, "feedback follows x^16 + x^14 + x^13 + x^11 + 1")

    tally.expect(fm.lfsr_load(0) == 0xFFFF, "seed 0 loads 0xFFFF")
    tally.expect(fm.pn_chips(0, 300) == fm.pn_chips(0xFFFF, 300),
                 "seed 0 gives the chips of seed 0xFFFF")

    states = fm.lfsr_states(0x1D2B, 64)
    tally.expect(fm.pn_chips(0x1D2B, 64) == [q >> 15 for q in states],
                 "chip c_s is Q[15] after s steps")

    ones = sum(fm.pn_chips(0xACE1, 65535))
    tally.expect(ones == 32768, "a full period holds 32,768 ones", f"{ones} ones")


# Scene generation for the residual checks

def beats_from_counts(counts):
    return (counts @ WORD_SCALE).tolist()


def make_scene(rng, own_seed, foreign_seed, foreign_region, subframes, steady_ambient):
    own = rng.integers(0, 7, size=(fm.PIXELS, 4))
    in_foreign = REGION_INDEX == foreign_region
    foreign = np.zeros((fm.PIXELS, 4), dtype=np.int64)
    foreign[in_foreign] = rng.integers(0, 5, size=(int(in_foreign.sum()), 4))

    # Make sure the foreign light has a differential to measure
    foreign_rows = np.flatnonzero(in_foreign)
    differential = (foreign[:, 0] - foreign[:, 2] + foreign[:, 1] - foreign[:, 3]).sum()
    if differential == 0:
        foreign[foreign_rows[0]] = (4, 3, 0, 0)

    if steady_ambient:
        ambient = np.repeat(rng.integers(0, 6, size=(1, fm.PIXELS)), subframes, axis=0)
    else:
        ambient = rng.integers(0, 6, size=(subframes, fm.PIXELS))

    return {
        "own": own,
        "foreign": foreign,
        "ambient": ambient,
        "own_chips": fm.pn_chips(own_seed, subframes),
        "foreign_chips": fm.pn_chips(foreign_seed, subframes),
        "foreign_region": foreign_region,
    }


def subframe_counts(scene, s, own_chip=None, foreign_chip=None):
    own_chip = scene["own_chips"][s] if own_chip is None else own_chip
    foreign_chip = scene["foreign_chips"][s] if foreign_chip is None else foreign_chip
    own = scene["own"][:, SWAP] if own_chip else scene["own"]
    foreign = scene["foreign"][:, SWAP] if foreign_chip else scene["foreign"]
    return own + foreign + scene["ambient"][s][:, None]


def region_differential(counts):
    per_pixel = counts[:, 0] - counts[:, 2] + counts[:, 1] - counts[:, 3]
    return np.bincount(REGION_INDEX, weights=per_pixel, minlength=fm.REGIONS).astype(np.int64)


def expected_foreign_residual(scene, window):
    total = int(region_differential(scene["foreign"])[scene["foreign_region"]])
    signs = 0
    for s in range(window):
        flip = scene["own_chips"][s] ^ (s & 1) ^ scene["foreign_chips"][s]
        signs += -1 if flip else 1
    return total * signs


def expected_common(scene, window):
    per_pixel = scene["own"].sum(axis=1) + scene["foreign"].sum(axis=1)
    common = np.bincount(REGION_INDEX, weights=per_pixel, minlength=fm.REGIONS) * window
    for s in range(window):
        common += np.bincount(REGION_INDEX, weights=4 * scene["ambient"][s], minlength=fm.REGIONS)
    return [int(value) for value in common]


def nonzero_probability(window):
    return 1 - comb(window, window // 2) / 2 ** window


# R1 by full simulation

def check_residual_full(tally, subframes, seeds):
    window = fm.residual_window(subframes)
    odd_window = 2 * ((subframes - 1) // 2) - 1
    print(f"  S = {subframes}: {seeds} seeds, full frames, residual window {window}", flush=True)

    own_zero = True
    foreign_right = True
    common_right = True
    leak_right = True
    leak_seen = 0
    foreign_nonzero = 0
    for index in range(seeds):
        rng = np.random.default_rng(1000 * subframes + index)
        own_seed = 0 if index == 0 else int(rng.integers(0, 1 << 16))
        foreign_seed = int(rng.integers(1, 1 << 16))
        while fm.lfsr_load(foreign_seed) == fm.lfsr_load(own_seed):
            foreign_seed = int(rng.integers(1, 1 << 16))
        foreign_region = int(rng.integers(0, fm.REGIONS))
        scene = make_scene(rng, own_seed, foreign_seed, foreign_region, subframes, False)

        counts = [subframe_counts(scene, s) for s in range(subframes)]
        beats = [word for chunk in counts for word in beats_from_counts(chunk)]
        common, residual = fm.region_sums(beats, own_seed, subframes)

        # Own light and ambient cancel everywhere except the foreign region
        others = [value for r, value in enumerate(residual) if r != foreign_region]
        own_zero &= all(value == 0 for value in others)
        expected = expected_foreign_residual(scene, window)
        foreign_right &= residual[foreign_region] == expected
        foreign_nonzero += expected != 0
        common_right &= common == expected_common(scene, fm.common_mode_window(subframes))

        # An odd window leaves the own light's differential
        leak = [0] * fm.REGIONS
        for s in range(odd_window):
            chunk = beats[s * fm.PIXELS:(s + 1) * fm.PIXELS]
            terms = fm.subframe_region_terms(chunk, s, scene["own_chips"][s])[1]
            leak = [a + b for a, b in zip(leak, terms)]
        own_differential = region_differential(scene["own"])
        leak_right &= all(
            leak[r] == own_differential[r] for r in range(fm.REGIONS) if r != foreign_region
        )
        leak_seen += any(leak[r] != 0 for r in range(fm.REGIONS) if r != foreign_region)

    tally.expect(own_zero, f"S = {subframes}: RES = 0 in every region without foreign light")
    tally.expect(foreign_right, f"S = {subframes}: foreign RES equals its code correlation")
    tally.expect(common_right, f"S = {subframes}: CM equals the counts over S - 1 subframes")
    tally.expect(leak_right and leak_seen == seeds,
                 f"S = {subframes}: an odd window ({odd_window}) leaks the own differential")
    return foreign_nonzero


# R1 by grouping identical subframes

def grouped_region_sums(scene, subframes):
    common_window = fm.common_mode_window(subframes)
    window = fm.residual_window(subframes)
    classes = {}
    for s in range(max(common_window, window)):
        key = (s & 1, scene["own_chips"][s], scene["foreign_chips"][s])
        entry = classes.setdefault(key, [s, 0, 0])
        entry[1] += s < common_window
        entry[2] += s < window

    # Every subframe of a class has the same counts, so weight one of them
    common = [0] * fm.REGIONS
    residual = [0] * fm.REGIONS
    for (parity, own_chip, foreign_chip), (first, common_count, residual_count) in classes.items():
        chunk = beats_from_counts(subframe_counts(scene, first, own_chip, foreign_chip))
        common_terms, residual_terms = fm.subframe_region_terms(chunk, first, own_chip)
        common = [a + common_count * b for a, b in zip(common, common_terms)]
        residual = [a + residual_count * b for a, b in zip(residual, residual_terms)]
    return common, residual


def check_grouping(tally):
    agree = True
    for subframes in (8, 64):
        for index in range(5):
            rng = np.random.default_rng(77 + index)
            own_seed = int(rng.integers(0, 1 << 16))
            scene = make_scene(rng, own_seed, own_seed ^ 0x5A5A, index * 13, subframes, True)
            beats = []
            for s in range(subframes):
                beats += beats_from_counts(subframe_counts(scene, s))
            agree &= grouped_region_sums(scene, subframes) == fm.region_sums(beats, own_seed, subframes)
    tally.expect(agree, "grouped sums equal full simulation at S = 8 and 64")


def check_residual_grouped(tally, subframes, seeds):
    window = fm.residual_window(subframes)
    print(f"  S = {subframes}: {seeds} seeds, identical subframes grouped, "
          f"residual window {window}", flush=True)
    own_zero = True
    foreign_right = True
    common_right = True
    foreign_nonzero = 0
    for index in range(seeds):
        rng = np.random.default_rng(5000 + index)
        own_seed = int(rng.integers(0, 1 << 16))
        foreign_seed = int(rng.integers(1, 1 << 16))
        while fm.lfsr_load(foreign_seed) == fm.lfsr_load(own_seed):
            foreign_seed = int(rng.integers(1, 1 << 16))
        foreign_region = int(rng.integers(0, fm.REGIONS))
        scene = make_scene(rng, own_seed, foreign_seed, foreign_region, subframes, True)
        common, residual = grouped_region_sums(scene, subframes)

        own_zero &= all(value == 0 for r, value in enumerate(residual) if r != foreign_region)
        expected = expected_foreign_residual(scene, window)
        foreign_right &= residual[foreign_region] == expected
        foreign_nonzero += expected != 0
        per_pixel = scene["own"].sum(axis=1) + scene["foreign"].sum(axis=1) + 4 * scene["ambient"][0]
        steady = np.bincount(REGION_INDEX, weights=per_pixel, minlength=fm.REGIONS)
        common_right &= common == [int(value) * (subframes - 1) for value in steady]

    tally.expect(own_zero, f"S = {subframes}: RES = 0 in every region without foreign light")
    tally.expect(foreign_right, f"S = {subframes}: foreign RES equals its code correlation")
    tally.expect(common_right, f"S = {subframes}: CM equals the counts over S - 1 subframes")
    return foreign_nonzero


def check_residual(tally, seeds):
    section("R1 zero residual for the sensor's own light")
    check_grouping(tally)
    for subframes in (3, 4, 5, 8, 4095):
        start = time.monotonic()
        if subframes <= 8:
            nonzero = check_residual_full(tally, subframes, seeds)
        else:
            nonzero = check_residual_grouped(tally, subframes, seeds)
        window = fm.residual_window(subframes)
        probability = nonzero_probability(2 * ((subframes - 1) // 2))
        tally.expect(
            nonzero / seeds >= probability - 0.15,
            f"S = {subframes}: foreign light gives RES != 0 for {nonzero} of {seeds} seeds "
            f"({probability:.1%} expected for a window of {window})",
        )
        print(f"  S = {subframes} took {time.monotonic() - start:.1f} s", flush=True)


# Term forms and demodulation

def check_terms(tally):
    section("Demodulation and per-beat terms")
    swap_right = True
    forms_agree = True
    common_max = 0
    residual_max = 0
    for word in range(1 << 16):
        counts = fm.tap_counts(word)
        swap_right &= fm.demodulate(counts, 1) == (counts[2], counts[3], counts[0], counts[1])
        swap_right &= fm.demodulate(counts, 0) == counts
        common_max = max(common_max, fm.common_mode_term(counts))
        raw = (counts[0] - counts[2]) + (counts[1] - counts[3])
        for chip in (0, 1):
            for subframe in (0, 1, 2, 3):
                sign = -1 if chip ^ (subframe & 1) else 1
                term = fm.residual_term(counts, chip, subframe)
                forms_agree &= term == sign * raw
                residual_max = max(residual_max, abs(term))
    tally.expect(swap_right, "chip 1 swaps tap 0 with 2 and tap 1 with 3")
    tally.expect(forms_agree, "residual term equals the orthogonal chip times the raw differential")
    tally.expect(common_max == 60 and residual_max == 30,
                 "largest terms are 60 (CM) and 30 (|RES|)", f"{common_max}, {residual_max}")

    rng = random.Random(11)
    bulk_agree = True
    for subframe in range(4):
        chip = rng.randrange(2)
        chunk = [rng.randrange(1 << 16) for _ in range(fm.PIXELS)]
        common, residual = fm.subframe_region_terms(chunk, subframe, chip)
        slow_common = [0] * fm.REGIONS
        slow_residual = [0] * fm.REGIONS
        for p, word in enumerate(chunk):
            counts = fm.tap_counts(word)
            slow_common[fm.pixel_region(p)] += fm.common_mode_term(counts)
            slow_residual[fm.pixel_region(p)] += fm.residual_term(counts, chip, subframe)
        bulk_agree &= common == slow_common and residual == slow_residual
    tally.expect(bulk_agree, "subframe region terms equal the per-beat terms")

    regions_right = all(
        fm.pixel_region(p) == 10 * ((p // 80) // 8) + (p % 80) // 8 for p in range(fm.PIXELS)
    )
    sizes = np.bincount(REGION_INDEX, minlength=fm.REGIONS)
    tally.expect(regions_right and sizes.min() == 64 and sizes.max() == 64,
                 "80 regions of 64 pixels")


# R11 worst-case widths

def check_widths(tally):
    section("R11 worst-case widths")
    subframes = fm.MAX_SUBFRAMES
    chips = fm.pn_chips(0xACE1, subframes)

    sums = fm.pixel_tap_sums([0xFFFF] * subframes, chips)
    print(f"  A_k for {subframes} saturated subframes: {sums[0]}")
    tally.expect(sums == (61425,) * 4 and sums[0] < 1 << 16, "A_k = 61,425 < 65,536")

    # Common mode over S - 1 saturated subframes
    saturated = [0xFFFF] * fm.PIXELS
    common_terms = fm.subframe_region_terms(saturated, 0, chips[0])[0]
    common = max(common_terms) * fm.common_mode_window(subframes)
    print(f"  CM worst case: {common:,} (2^24 = {1 << 24:,})")
    tally.expect(common == 15_720_960 and common < 1 << 24, "CM = 15,720,960 < 2^24")

    # Residual with every subframe's counts picked to add +30 per pixel
    plus = fm.beat_word((15, 15, 0, 0))
    minus = fm.beat_word((0, 0, 15, 15))
    residual = 0
    cache = {}
    for s in range(fm.residual_window(subframes)):
        word = minus if fm.orthogonal_chip(chips[s], s) else plus
        key = (word, s & 1, chips[s])
        if key not in cache:
            cache[key] = fm.subframe_region_terms([word] * fm.PIXELS, s, chips[s])[1][0]
        residual += cache[key]
    print(f"  |RES| worst case: {residual:,} (2^23 = {1 << 23:,})")
    tally.expect(residual == 7_860_480 and residual < 1 << 23, "|RES| = 7,860,480 < 2^23")

    estimate = common + (residual << 3)
    print(f"  CM + (|RES| << 3) before the clamp: {estimate:,}, "
          f"{estimate.bit_length()} bits")
    share = fm.ambient_share(common, residual, 0xFFFF, 3)
    tally.expect(share == 0xFFFF, "share clamps at 65,535")
    weighted = fm.weighted_taps((61425,) * 4, 0, (4095,) * 4)
    tally.expect(weighted == (0xFFFF,) * 4, "y_k clamps at 65,535")

    # CORDIC registers over the corners of the I/Q range
    limit = 1 << (fm.CORDIC_WIDTH - 1)
    peak = 0
    magnitude = 0
    corners = [-65535, -65534, -1, 0, 1, 65534, 65535]
    vectors = [(i, q) for i in corners for q in corners]
    for step in range(4096):
        angle = 2 * math.pi * step / 4096
        vectors.append((round(65535 * math.cos(angle)), round(65535 * math.sin(angle))))
    for iterations in range(fm.CORDIC_MIN_ITERATIONS, fm.CORDIC_MAX_ITERATIONS + 1):
        for in_phase, quadrature in vectors:
            trace = fm.cordic_trace(in_phase, quadrature, iterations)
            peak = max(peak, max(max(abs(x), abs(y)) for x, y, _ in trace))
            magnitude = max(magnitude, trace[-1][0])
    print(f"  largest |X|, |Y| in CORDIC: {peak:,} (2^21 = {limit:,}), largest M {magnitude:,}")
    tally.expect(peak < limit, "CORDIC X and Y fit 22 bits")
    tally.expect(fm.log_amplitude(magnitude) <= 159, "logamp <= 159",
                 str(fm.log_amplitude(magnitude)))


# CORDIC against floating point

def cordic_gain(iterations):
    gain = 1.0
    for i in range(iterations):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    return gain


def check_cordic(tally):
    section("CORDIC against floating point")
    print("  bound on phase: 0.5 + a_(N-1)/256 + 200 N / |v| steps of 4,096")
    print("  bound on M: |M - 4 K_N |v|| <= N + 2, K_N = 1.64676, the product of "
          "sqrt(1 + 2^-2i) for i from 0 to N-1")
    rng = random.Random(3)
    vectors = [(i, q) for i in range(-48, 49) for q in range(-48, 49) if i or q]
    for _ in range(6000):
        magnitude = math.exp(rng.uniform(0, math.log(65535)))
        angle = rng.uniform(-math.pi, math.pi)
        vectors.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))
    vectors = [(i, q) for i, q in vectors if i or q]

    for iterations in range(fm.CORDIC_MIN_ITERATIONS, fm.CORDIC_MAX_ITERATIONS + 1):
        gain = cordic_gain(iterations)
        residual_angle = fm.CORDIC_ANGLES[iterations - 1] / 256
        phase_ok = True
        magnitude_ok = True
        worst_phase = 0.0
        worst_magnitude = 0.0
        for in_phase, quadrature in vectors:
            x, _, z = fm.cordic_vectoring(in_phase, quadrature, iterations)
            length = math.hypot(in_phase, quadrature)
            exact = (math.atan2(quadrature, in_phase) / (2 * math.pi) * 4096) % 4096
            error = abs((fm.phase_from_angle(z) - exact + 2048) % 4096 - 2048)
            bound = 0.5 + residual_angle + 200 * iterations / length
            phase_ok &= error <= bound
            worst_phase = max(worst_phase, error / bound)
            deviation = abs(x - 4 * gain * length)
            magnitude_ok &= deviation <= iterations + 2
            worst_magnitude = max(worst_magnitude, deviation)
        tally.expect(phase_ok and magnitude_ok and abs(gain - 1.6468) < 1e-4,
                     f"N = {iterations}: {len(vectors)} vectors within bounds "
                     f"(phase at {worst_phase:.0%} of bound, M off by {worst_magnitude:.1f} at most)")

    tally.expect(fm.CORDIC_ITERATIONS == fm.read_package_constant("CORDIC_ITERATIONS"),
                 f"default N = {fm.CORDIC_ITERATIONS} comes from the RTL package")
    try:
        fm.read_package_constant("NO_SUCH_CONSTANT")
        missing_fails = False
    except ValueError:
        missing_fails = True
    tally.expect(missing_fails, "a missing package constant is an error")


# Output arithmetic

def check_output_arithmetic(tally):
    section("Share, weights, phase, depth and logamp")
    shares = [fm.ambient_share(512 * a, 0, 0x6000, 0) for a in range(16)]
    tally.expect(shares == [3 * a for a in range(16)],
                 "pure ambient at S = 3 and gain 0x6000 gives a share of 3 a")
    tally.expect(fm.ambient_share(1000, -100, 1 << 22, 2) == 1400,
                 "residual magnitude is shifted by foreign_shift")
    tally.expect(fm.ambient_share((1 << 24) + 1000, 0, 1 << 13, 0) == 32767 and
                 fm.ambient_share(1 << 23, 1 << 22, 1 << 13, 1) == 32767,
                 "share input clamps at 2^24 - 1")
    tally.expect(fm.weighted_taps((10, 11, 12, 0), 11, (0x800,) * 4) == (0, 0, 1, 0),
                 "taps at or below the share give 0")
    tally.expect(fm.weighted_taps((3000, 100, 0, 0), 0, (0x1000 - 1, 0x400, 0, 0)) ==
                 ((3000 * 4095) >> 11, 50, 0, 0), "weights are 0x800 for 1.0")

    tally.expect([fm.phase_from_angle(z) for z in (0, 127, 128, 383, 384, (1 << 20) - 128)] ==
                 [0, 0, 1, 1, 2, 0], "phase rounds Z to 12 bits and wraps")
    tally.expect(fm.calibrated_depth(5, 10, 0x800) == 4091 and
                 fm.calibrated_depth(4000, 0, 0x1000 - 1) == 4095 and
                 fm.calibrated_depth(1000, 0, 0x400) == 500, "depth offset, gain and clamp")

    samples = {1: 0, 2: 8, 3: 12, 15: 31, 16: 32, 24: 36, (1 << 20) - 1: 159}
    tally.expect(all(fm.log_amplitude(m) == value for m, value in samples.items()) and
                 fm.log_amplitude(0) == 0, "logamp examples")
    values = [fm.log_amplitude(m) for m in range(1, 1 << 20)]
    tally.expect(all(a <= b for a, b in zip(values, values[1:])), "logamp never decreases with M")
    tally.expect(fm.split_depth_word(fm.depth_word(159, 4095)) == (159, 4095) and
                 fm.depth_word(1, 2) == 0x01002, "out_data is {logamp, depth}")


# Frames and the beat stream

def random_frame(rng, subframes):
    return [rng.randrange(1 << 16) for _ in range(subframes * fm.PIXELS)]


def check_frames(tally):
    section("Frames and the beat stream")
    rng = random.Random(21)
    settings = fm.Settings(subframes=4, lfsr_seed=0x3C5A, ambient_gain=0x5555, foreign_shift=1,
                           tap_weight0=0x7F0, tap_weight1=0x810, tap_weight2=0x800,
                           tap_weight3=0x820, phase_offset=0x123, depth_gain=0x900)
    frame = random_frame(rng, 4)
    result = fm.process_frame(settings, frame)
    stream = fm.run_frames(settings, [frame])
    tally.expect(stream == [(p == 0, word) for p, word in enumerate(result.words)],
                 "beat stream equals the frame path")
    for iterations in (13, 18):
        other = fm.run_frames(settings, [frame], iterations)
        tally.expect([w for _, w in other] == fm.process_frame(settings, frame, iterations).words,
                     f"beat stream equals the frame path with N = {iterations}")

    short = fm.Settings(subframes=1, lfsr_seed=0)
    explicit = fm.Settings(subframes=3, lfsr_seed=0xFFFF)
    frame3 = random_frame(rng, 3)
    tally.expect(fm.process_frame(short, frame3).words == fm.process_frame(explicit, frame3).words,
                 "subframes 1 acts as 3 and seed 0 as 0xFFFF")

    # Abandon a frame inside its last subframe
    first = random_frame(rng, 3)
    second = random_frame(rng, 3)
    cut = 2 * fm.PIXELS + 700
    outputs = fm.run_frames(explicit, [first[:cut], second + first[:50]])
    expected_second = fm.process_frame(explicit, second).words
    tally.expect(len(outputs) == 700 + fm.PIXELS and
                 [w for _, w in outputs[700:]] == expected_second and
                 [f for f, _ in outputs].count(True) == 2,
                 "abandoned frame stops, trailing beats are ignored")

    idle = [(0, word) for word in first[:999]]
    started = idle + [(p == 0, word) for p, word in enumerate(second)]
    tally.expect([w for _, w in fm.run_link(explicit, started)] == expected_second,
                 "beats before the first link_frame are ignored")

    tally.expect(result.chips == fm.pn_chips(0x3C5A, 4) and
                 result.tap_sums == fm.tap_sums(frame, 0x3C5A, 4),
                 "frame result keeps chips and tap sums")
    pixel = 4321
    sums = [0] * 4
    for s in range(4):
        counts = fm.demodulate(fm.tap_counts(frame[s * fm.PIXELS + pixel]), result.chips[s])
        sums = [a + d for a, d in zip(sums, counts)]
    tally.expect(tuple(sums) == result.tap_sums[pixel], "tap sums equal the demodulated counts")


# Ring

def parse_ring_map(path):
    text = path.read_text().splitlines()
    try:
        start = text.index("Ring map")
    except ValueError:
        raise ValueError(f"{path}: no Ring map section") from None

    rows = []
    cells = None
    inside = False
    for line in text[start + 2:]:
        if line.startswith(".. list-table::"):
            inside = True
            continue
        if not inside:
            continue
        if line and not line.startswith(" "):
            break
        row_match = re.match(r"^\s*\* - (.*)$", line)
        cell_match = re.match(r"^\s*- (.*)$", line)
        if row_match:
            cells = [row_match.group(1).strip()]
            rows.append(cells)
        elif cell_match and cells is not None:
            cells.append(cell_match.group(1).strip())
        elif line.strip() and cells is not None and not line.strip().startswith(":"):
            cells[-1] += " " + line.strip()
    if not rows or rows[0][:5] != ["Field", "Bits", "Width", "Reset", "Kind"]:
        raise ValueError(f"{path}: Ring map table header not found")

    fields = []
    for cells in rows[1:]:
        name = cells[0].strip("`")
        bits = cells[1].split(":")
        msb = int(bits[0])
        lsb = int(bits[-1])
        fields.append((name, msb, lsb, int(cells[2]), int(cells[3], 0), cells[4]))
    return fields


def check_ring(tally):
    section("Configuration ring")
    documented = parse_ring_map(INTERFACE_PATH)
    print(f"  {len(documented)} fields read from the Ring map of the interface description")
    modelled = [(f.name, f.msb, f.lsb, f.width, f.reset, f.kind) for f in fm.RING_FIELDS]
    mismatches = [pair for pair in zip(documented, modelled) if pair[0] != pair[1]]
    tally.expect(len(documented) == len(modelled) and not mismatches,
                 "field map equals the Ring map table",
                 "; ".join(f"doc {d} model {m}" for d, m in mismatches[:3]))
    tally.expect(all(width == msb - lsb + 1 for _, msb, lsb, width, _, _ in documented),
                 "documented widths equal their bit ranges")

    covered = []
    for entry in fm.RING_FIELDS:
        covered += range(entry.lsb, entry.msb + 1)
    tally.expect(sorted(covered) == list(range(fm.RING_LENGTH)),
                 f"fields cover bits {fm.RING_LENGTH - 1} to 0 once")
    settings_bits = sum(f.width for f in fm.RING_FIELDS if f.kind in ("shadowed", "immediate"))
    tally.expect(settings_bits == fm.SETTINGS_WIDTH, f"settings fields hold {fm.SETTINGS_WIDTH} bits")

    reset_chain = 0
    for name, msb, lsb, width, reset, kind in documented:
        reset_chain |= reset << lsb
    tally.expect(fm.pack_ring() == reset_chain, f"reset chain is {reset_chain:#038x}")

    rng = random.Random(31)
    round_trip = True
    for _ in range(2000):
        values = {f.name: rng.randrange(1 << f.width) for f in fm.RING_FIELDS}
        chain = fm.pack_ring(values)
        bits = fm.chain_to_bits(chain)
        round_trip &= fm.unpack_ring(chain) == values
        round_trip &= fm.chain_from_bits(bits) == chain and bits[0] == chain >> 141
    tally.expect(round_trip, "pack and unpack round trip, bit 141 first")

    settings = fm.Settings(subframes=17, lfsr_seed=0x1234, foreign_shift=3, phase_offset=0xABC)
    chain = fm.pack_ring(settings.ring_values())
    tally.expect(fm.Settings.from_ring(fm.unpack_ring(chain)) == settings and
                 (chain >> 130) == 17 and (chain >> 96) & 3 == 3, "settings round trip")
    tally.expect(fm.pack_ring({"bist_fail": 1}) - fm.pack_ring() == 1 and
                 fm.pack_ring({"subframes": 4}) - fm.pack_ring() == 1 << 130,
                 "bist_fail is bit 0 and subframes starts at bit 130")

    rejected = 0
    for bad in ({"foreign_shift": 4}, {"subframes": 4096}, {"no_field": 0}):
        try:
            fm.pack_ring(bad)
        except (ValueError, KeyError):
            rejected += 1
    tally.expect(rejected == 3, "out-of-range values and unknown fields are rejected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break", dest="fault", choices=BREAKS,
                        help="apply a deliberate fault to show that the checks fail")
    parser.add_argument("--seeds", type=int, default=200)
    arguments = parser.parse_args()

    start = time.monotonic()
    print(f"Fireworm-DPP model checks, CORDIC_ITERATIONS = {fm.CORDIC_ITERATIONS}")
    if arguments.fault:
        apply_break(arguments.fault)
    tally = Tally()

    # Run every group even after a failure
    groups = (check_lfsr, check_terms, check_widths, check_cordic,
              check_output_arithmetic, check_frames, check_ring)
    for group in groups:
        try:
            group(tally)
        except Exception as error:
            tally.expect(False, f"{group.__name__} ran to the end", repr(error))
    try:
        check_residual(tally, arguments.seeds)
    except Exception as error:
        tally.expect(False, "check_residual ran to the end", repr(error))

    print(f"\ntime {time.monotonic() - start:.1f} s")
    for label in tally.failed:
        print(f"failed: {label}")
    print(f"{tally.passed} passed, {len(tally.failed)} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
