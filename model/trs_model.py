#!/usr/bin/env python3
# Timing resampler reference model

import argparse
import os
import random
import re
import sys
from collections import namedtuple
from fractions import Fraction

FRACTION_BITS = 24
ONE = 1 << FRACTION_BITS
MU_BITS = 6
STEP_LIMIT = 0x555555
CORRECTION_MIN = -(1 << 15)
CORRECTION_MAX = (1 << 15) - 1
TILES = 8


# Take the lane count from the design's package
def package_lanes(path=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "resampler_pkg.sv")):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*localparam\s+int\s+LANES_PER_TILE\s*=\s*(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    raise ValueError(f"no LANES_PER_TILE in {path}")


DEFAULT_LANES = package_lanes()
LANE_RANGE = range(2, 6)
ROWS = 32
IN_BITS = 8
OUT_BITS = 10
OUT_MIN = -(1 << (OUT_BITS - 1))
OUT_MAX = (1 << (OUT_BITS - 1)) - 1
TRIBUTARIES = ("xi", "xq", "yi", "yq")
ZERO_SAMPLE = (0, 0, 0, 0)

# Largest step as the sizes are derived from it (4/3 + 32767 x 2^-24)
STEP_BOUND = Fraction(4, 3) + Fraction(CORRECTION_MAX, ONE)

# Largest step that the accumulator can form, in units of 2^-24
STEP_LARGEST = ONE + STEP_LIMIT + CORRECTION_MAX

# Intermediate widths of the Farrow datapath (signed bits)
FARROW_WIDTHS = {
    "d3": 11, "c3": 17, "c2": 18, "c1": 18, "c0": 16,
    "h2": 18, "h1": 19, "h0": 20, "r": 15, "y": 10,
}


def samples_per_word(lanes):
    return TILES * lanes


def ceil_fraction(value):
    return -((-value.numerator) // value.denominator)


def window_size(lanes):
    return ceil_fraction((lanes - 1) * STEP_BOUND) + 4


def window_starts(lanes):
    samples = samples_per_word(lanes)
    starts = []
    for tile in range(TILES):
        first = lanes * tile
        last = min(samples - 1, ceil_fraction((first + 1) * STEP_BOUND) - 1)
        starts.append((first, last))
    return starts


def clamp_step_register(value):
    return min(value & 0xFFFFFF, STEP_LIMIT)


def word_step(step_register, correction):
    return max(ONE, ONE + step_register + correction)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Phase accumulator

WordTiming = namedtuple("WordTiming", "phase step positions count")


def lane_index(position):
    return position >> FRACTION_BITS


def lane_mu(position):
    return (position >> (FRACTION_BITS - MU_BITS)) & ((1 << MU_BITS) - 1)


class PhaseAccumulator:
    def __init__(self, lanes=DEFAULT_LANES):
        self.samples = samples_per_word(lanes)
        self.reset()

    def reset(self):
        self.phase = 0
        self.correction = 0

    def resume(self):
        self.correction = 0

    def advance(self, step_register, correction):
        limit = self.samples * ONE
        step = word_step(step_register, self.correction)
        positions = [self.phase + k * step for k in range(self.samples + 1)]
        count = 0
        while positions[count] < limit:
            count += 1
        timing = WordTiming(self.phase, step, positions, count)
        self.phase = positions[count] - limit
        self.correction = correction
        return timing


# Farrow interpolator

FarrowStages = namedtuple("FarrowStages", "d3 c3 c2 c1 c0 h2 h1 h0 r y")


def farrow_stages(a, b, c, d, mu):
    d3 = (d - a) + 3 * (b - c)
    c3 = (d3 * 2731) >> 6
    c2 = (a + c - 2 * b) * 128
    c1 = (c - a) * 128 - c3
    c0 = b * 256
    h2 = c2 + ((c3 * mu) >> 6)
    h1 = c1 + ((h2 * mu) >> 6)
    h0 = c0 + ((h1 * mu) >> 6)
    r = (h0 + 32) >> 6
    y = min(OUT_MAX, max(OUT_MIN, r))
    return FarrowStages(d3, c3, c2, c1, c0, h2, h1, h0, r, y)


def farrow(a, b, c, d, mu):
    return farrow_stages(a, b, c, d, mu).y


def interpolate_sample(taps, mu):
    return tuple(farrow(*(tap[lane] for tap in taps), mu) for lane in range(4))


# Windows and tiles

def extended_word(previous_last, word, following):
    return [previous_last] + list(word) + list(following[:2])


def tile_window(extended, start, width):
    # Index e of the extended word sits at extended[e + 1]
    base = start - 1
    last = len(extended) - 2
    return [extended[base + k + 1] if base + k <= last else ZERO_SAMPLE
            for k in range(width)]


def interpolate_word(extended, timing, lanes):
    width = window_size(lanes)
    results = []
    for tile in range(TILES):
        first = lanes * tile
        if first >= timing.count:
            break
        start = lane_index(timing.positions[first])
        window = tile_window(extended, start, width)
        for lane in range(first, min(first + lanes, timing.count)):
            position = timing.positions[lane]
            offset = lane_index(position) - start
            if not 0 <= offset <= width - 4:
                raise ValueError(f"lane {lane} offset {offset} outside the window")
            taps = window[offset:offset + 4]
            results.append(interpolate_sample(taps, lane_mu(position)))
    return results


def interpolate_direct(extended, timing):
    results = []
    for lane in range(timing.count):
        position = timing.positions[lane]
        index = lane_index(position)
        taps = extended[index:index + 4]
        results.append(interpolate_sample(taps, lane_mu(position)))
    return results


# Resampler

class Resampler:
    def __init__(self, lanes=DEFAULT_LANES, step_register=0):
        self.lanes = lanes
        self.samples = samples_per_word(lanes)
        self.step_register = clamp_step_register(step_register)
        self.accumulator = PhaseAccumulator(lanes)
        self.reset()

    def reset(self):
        self.accumulator.reset()
        self.previous_last = ZERO_SAMPLE
        self.waiting = None

    def resume(self):
        # Enable set again keeps the history and the waiting word
        self.accumulator.resume()

    def write_step(self, value):
        self.step_register = clamp_step_register(value)

    def accept(self, word, correction):
        if len(word) != self.samples:
            raise ValueError(f"word of {len(word)} samples, expected {self.samples}")
        results = []
        if self.waiting is not None:
            waiting_word, timing = self.waiting
            extended = extended_word(self.previous_last, waiting_word, word)
            results = interpolate_word(extended, timing, self.lanes)
            self.previous_last = waiting_word[-1]
        timing = self.accumulator.advance(self.step_register, correction)
        self.waiting = (list(word), timing)
        return results


def run_stream(words, corrections, step_register, lanes=DEFAULT_LANES):
    resampler = Resampler(lanes, step_register)
    stream = []
    counts = []
    for word, correction in zip(words, corrections):
        results = resampler.accept(word, correction)
        stream.extend(results)
        counts.append(resampler.waiting[1].count)
    return stream, counts


def whole_rows(stream, lanes=DEFAULT_LANES):
    samples = samples_per_word(lanes)
    return stream[:len(stream) - len(stream) % samples]


# Vector file format

def pack_input(word, correction):
    value = correction & 0xFFFF
    for sample in reversed(word):
        xi, xq, yi, yq = (part & 0xFF for part in sample)
        value = (value << 32) | (yq << 24) | (yi << 16) | (xq << 8) | xi
    return value


def unpack_input(value, samples):
    word = []
    for index in range(samples):
        bits = value >> (32 * index)
        word.append(tuple(to_signed(bits >> (8 * part), 8) for part in range(4)))
    correction = to_signed(value >> (32 * samples), 16)
    return word, correction


def pack_output(sample):
    value = 0
    for part in reversed(sample):
        value = (value << OUT_BITS) | (part & ((1 << OUT_BITS) - 1))
    return value


def unpack_output(value):
    return tuple(to_signed(value >> (OUT_BITS * part), OUT_BITS) for part in range(4))


def input_digits(lanes):
    return (16 + 32 * samples_per_word(lanes)) // 4


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def replay_case(prefix, lanes=DEFAULT_LANES):
    step_register, word_count, sample_count = read_hex(prefix + ".param.hex")
    inputs = read_hex(prefix + ".in.hex")
    expected = [unpack_output(value) for value in read_hex(prefix + ".out.hex")]
    samples = samples_per_word(lanes)
    words = []
    corrections = []
    for value in inputs:
        word, correction = unpack_input(value, samples)
        words.append(word)
        corrections.append(correction)
    stream, _ = run_stream(words, corrections, step_register, lanes)
    actual = whole_rows(stream, lanes)
    problems = []
    if len(inputs) != word_count:
        problems.append(f"{len(inputs)} input words, parameter file says {word_count}")
    if len(expected) != sample_count:
        problems.append(f"{len(expected)} output samples, parameter file says {sample_count}")
    if len(actual) != len(expected):
        problems.append(f"model gives {len(actual)} samples, file holds {len(expected)}")
    for index, (model, stored) in enumerate(zip(actual, expected)):
        if model != stored:
            problems.append(f"sample {index}: model {model}, file {stored}")
            break
    return problems


# Self-check

def lagrange_weights(mu):
    return (
        -mu * (mu - 1) * (mu - 2) / 6,
        (mu + 1) * (mu - 1) * (mu - 2) / 2,
        -(mu + 1) * mu * (mu - 2) / 2,
        (mu + 1) * mu * (mu - 1) / 6,
    )


def check_farrow(rng, trials):
    # Scale the exact weights to integers so the comparison stays exact
    denominator = 6 * 64 ** 3
    weights = []
    for mu in range(64):
        exact = lagrange_weights(Fraction(mu, 64))
        weights.append(tuple(int(weight * denominator) for weight in exact))
    scale = denominator // 256

    corners = (-128, -127, 126, 127)
    tap_sets = [(a, b, c, d) for a in corners for b in corners for c in corners for d in corners]
    tap_sets += [tuple(rng.randint(-128, 127) for _ in range(4)) for _ in range(trials)]

    failures = 0
    ranges = {name: [0, 0] for name in FARROW_WIDTHS}
    worst_high = 0
    worst_low = 0
    off_by_one = 0
    evaluated = 0
    for taps in tap_sets:
        for mu in range(64):
            stages = farrow_stages(*taps, mu)
            for name, bits in FARROW_WIDTHS.items():
                value = getattr(stages, name)
                ranges[name][0] = min(ranges[name][0], value)
                ranges[name][1] = max(ranges[name][1], value)
                if not fits_signed(value, bits):
                    print(f"  FAIL width of {name}: {getattr(stages, name)} for taps {taps} mu {mu}")
                    failures += 1
            exact = sum(weight * tap for weight, tap in zip(weights[mu], taps))
            error = stages.h0 * scale - exact
            worst_high = max(worst_high, error)
            worst_low = min(worst_low, error)
            ideal = min(OUT_MAX, max(OUT_MIN, (4 * exact * 2 + denominator) // (2 * denominator)))
            if stages.y != ideal:
                off_by_one += 1
            evaluated += 1

    # Bound the error from the c3 coefficient and the three Horner floors
    coefficient = Fraction(1020, 49152)
    floor_step = Fraction(63, 64 * 256)
    bound = 0
    for mu in range(64):
        x = Fraction(mu, 64)
        above = (coefficient + Fraction(1, 256)) * (x - x ** 3)
        below = coefficient * (x - x ** 3) + floor_step * (x ** 2 + x + 1)
        bound = max(bound, above, below)

    high = Fraction(worst_high, denominator)
    low = Fraction(worst_low, denominator)
    worst = max(abs(high), abs(low))
    print(f"  {evaluated} interpolations ({len(tap_sets)} tap sets, 64 mu each)")
    print("  stage ranges: " + ", ".join(f"{name} {low} to {high}" for name, (low, high) in ranges.items()))
    print(f"  error before rounding: {float(low):+.5f} to {float(high):+.5f} input LSB")
    print(f"  largest error {float(worst):.5f} input LSB (exactly {worst})")
    print(f"  bound from the coefficient and floor errors {float(bound):.5f} input LSB")
    print(f"  results that differ from the rounded exact value: {off_by_one}")
    if worst > bound:
        print("  FAIL error above its analytic bound")
        failures += 1
    if worst >= Fraction(5, 100):
        print("  FAIL error bound of 0.05 input LSB")
        failures += 1

    # Check fixed points of the interpolator
    for mu in range(64):
        for value in (-128, -1, 0, 1, 127):
            if farrow(value, value, value, value, mu) != 4 * value:
                print(f"  FAIL constant {value} at mu {mu}")
                failures += 1
    return failures, worst


def random_phase_case(rng):
    previous = rng.randint(ONE, STEP_LARGEST)
    step = rng.randint(ONE, STEP_LARGEST)
    return rng.randint(0, previous - 1), step


def extreme_phase_cases():
    for previous in (ONE, STEP_LARGEST):
        for step in (ONE, ONE + 1, STEP_LARGEST - 1, STEP_LARGEST):
            for phase in (0, 1, previous - 1):
                yield phase, step


def check_windows(rng, trials, lanes):
    samples = samples_per_word(lanes)
    width = window_size(lanes)
    starts = window_starts(lanes)
    limit = samples * ONE
    cases = list(extreme_phase_cases())
    cases += [random_phase_case(rng) for _ in range(trials)]

    # Add sequences from the accumulator itself
    accumulator = PhaseAccumulator(lanes)
    for _ in range(trials):
        step_register = rng.choice((0, STEP_LIMIT, rng.randint(0, STEP_LIMIT)))
        correction = rng.randint(CORRECTION_MIN, CORRECTION_MAX)
        timing = accumulator.advance(step_register, correction)
        cases.append((timing.phase, timing.step))

    failures = 0
    counts = set()
    largest_offset = 0
    largest_position = 0
    for phase, step in cases:
        positions = [phase + k * step for k in range(samples + 1)]
        count = next(k for k, position in enumerate(positions) if position >= limit)
        counts.add(count)
        largest_position = max(largest_position, positions[samples])
        next_phase = positions[count] - limit
        if not 0 <= next_phase < step:
            print(f"  FAIL next phase {next_phase} for phase {phase} step {step}")
            failures += 1
        for tile in range(TILES):
            first = lanes * tile
            if first >= count:
                break
            start = lane_index(positions[first])
            low, high = starts[tile]
            if not low <= start <= high:
                print(f"  FAIL tile {tile} start {start} outside {low} to {high}")
                failures += 1
            base = start - 1
            for lane in range(first, min(first + lanes, count)):
                index = lane_index(positions[lane])
                offset = index - start
                largest_offset = max(largest_offset, offset)
                inside = base <= index - 1 and index + 2 <= base + width - 1
                if not (inside and 0 <= offset <= width - 4 and index + 2 <= samples + 1):
                    print(f"  FAIL L {lanes} lane {lane} taps {index - 1} to {index + 2} "
                          f"not in window {base} to {base + width - 1}")
                    failures += 1
    print(f"  L = {lanes}: W = {width}, {len(cases)} words, lane counts "
          f"{min(counts)} to {max(counts)}, largest offset {largest_offset}, "
          f"largest position {largest_position:#x} ({largest_position.bit_length()} bits)")
    if largest_offset != width - 4:
        print(f"  FAIL largest offset {largest_offset} never reached W - 4 = {width - 4}")
        failures += 1
    fewest = samples * ONE // STEP_LARGEST
    if min(counts) != fewest or max(counts) != samples:
        print(f"  FAIL lane count range {min(counts)} to {max(counts)}, expected {fewest} to {samples}")
        failures += 1
    return failures


def check_starts():
    failures = 0
    for lanes in LANE_RANGE:
        samples = samples_per_word(lanes)
        for tile, (low, high) in enumerate(window_starts(lanes)):
            # Largest reachable start comes from phase s - 1 and step s at the top
            reachable = min(samples - 1, lane_index((lanes * tile + 1) * STEP_LARGEST - 1))
            if reachable != high:
                print(f"  FAIL L {lanes} tile {tile}: reachable start {reachable}, table {high}")
                failures += 1
        exact_width = -(-(lanes - 1) * STEP_LARGEST // ONE) + 4
        if exact_width != window_size(lanes):
            print(f"  FAIL L {lanes}: window {exact_width} from the exact step")
            failures += 1
    return failures


def self_check(seed, trials):
    rng = random.Random(seed)
    print(f"Checking the Farrow datapath against exact Lagrange interpolation (seed {seed})")
    failures, _ = check_farrow(rng, trials)
    print("Checking window starts against the reachable positions")
    failures += check_starts()
    print("Checking that every tile window holds the taps of its valid lanes")
    for lanes in LANE_RANGE:
        failures += check_windows(rng, trials * 4, lanes)
    print("PASS" if failures == 0 else f"FAIL ({failures} failures)")
    return failures


def print_starts():
    print("L   W   Starts for tiles 0 to 7")
    for lanes in LANE_RANGE:
        counts = [high - low + 1 for low, high in window_starts(lanes)]
        print(f"{lanes}   {window_size(lanes):<3} " + ", ".join(str(count) for count in counts))


def main():
    parser = argparse.ArgumentParser(description="Timing resampler reference model")
    parser.add_argument("--lanes", type=int, default=DEFAULT_LANES, choices=list(LANE_RANGE),
                        help="lanes per tile (default 4)")
    parser.add_argument("--starts", action="store_true", help="print the window starts per tile")
    parser.add_argument("--check", action="store_true", help="run the self-check")
    parser.add_argument("--seed", type=int, default=1, help="seed of the self-check")
    parser.add_argument("--trials", type=int, default=5000, help="random tap sets in the self-check")
    parser.add_argument("--case", action="append", default=[], metavar="PREFIX",
                        help="replay tests/cases/NAME and compare with its outputs")
    arguments = parser.parse_args()

    if not (arguments.starts or arguments.check or arguments.case):
        parser.error("nothing to do (use --starts, --check or --case)")

    status = 0
    if arguments.starts:
        print_starts()
    if arguments.check:
        status |= self_check(arguments.seed, arguments.trials) != 0
    for prefix in arguments.case:
        problems = replay_case(prefix, arguments.lanes)
        print(f"{prefix}: " + ("match" if not problems else "MISMATCH"))
        for problem in problems:
            print(f"  {problem}")
        status |= bool(problems)
    return status


if __name__ == "__main__":
    sys.exit(main())
