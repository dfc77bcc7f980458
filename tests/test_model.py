# Reference model tests

import os
import random
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import trs_model as model

CASES = os.path.join(ROOT, "tests", "cases")
LANES = gen_cases.package_lanes()
SAMPLES = model.samples_per_word(LANES)
CASE_NAMES = ("workload", "partial", "limits_high", "limits_low", "extremes")

# Window sizes and start counts per tile from the specification, section Sizes
PLAN_STARTS = {
    2: (6, (2, 3, 3, 4, 5, 5, 4, 2)),
    3: (7, (2, 3, 4, 5, 6, 7, 6, 3)),
    4: (9, (2, 3, 5, 6, 7, 9, 8, 4)),
    5: (10, (2, 4, 5, 7, 9, 10, 10, 5)),
}


def round_half_up_sixteenths(value):
    return (value + 8) // 16


def test_mu_zero_returns_centre_tap():
    rng = random.Random(11)
    for _ in range(2000):
        a, b, c, d = (rng.randint(-128, 127) for _ in range(4))
        assert model.farrow(a, b, c, d, 0) == 4 * b


def test_hand_computed_values():
    # Check the intermediate values of one interpolation worked by hand
    stages = model.farrow_stages(0, 0, 64, 0, 32)
    assert (stages.d3, stages.c3, stages.c2, stages.c1, stages.c0) == (-192, -8193, 8192, 16385, 0)
    assert (stages.h2, stages.h1, stages.h0, stages.r, stages.y) == (4095, 18432, 9216, 144, 144)

    # Check a ramp at a quarter interval
    assert model.farrow(-3, -1, 1, 3, 16) == -2

    # Check that ties round up for both signs (exactly 4.5 and -4.5)
    assert model.farrow_stages(0, 0, 2, 0, 32).h0 == 288
    assert model.farrow(0, 0, 2, 0, 32) == 5
    assert model.farrow_stages(0, 0, -2, 0, 32).h0 == -288
    assert model.farrow(0, 0, -2, 0, 32) == -4


def test_constant_input():
    for value in range(-128, 128):
        for mu in range(64):
            assert model.farrow(value, value, value, value, mu) == 4 * value


def test_ramp_taps():
    for slope in range(-42, 43):
        for centre in range(-128, 128):
            taps = (centre - slope, centre, centre + slope, centre + 2 * slope)
            if min(taps) < -128 or max(taps) > 127:
                continue
            for mu in range(64):
                expected = round_half_up_sixteenths(64 * centre + slope * mu)
                assert model.farrow(*taps, mu) == expected


def test_ramp_through_resampler():
    # Feed a ramp of one LSB per sample and read it back at the output positions
    samples = SAMPLES
    ramp = [-48 + index for index in range(3 * samples)]
    words = [[(value, -value, value, -value) for value in ramp[w * samples:(w + 1) * samples]]
             for w in range(3)]
    for step_register in (0, 0x123456, 0x2AAAAA, model.STEP_LIMIT):
        stream, _ = model.run_stream(words, [0, 0, 0], step_register, LANES)
        step = model.ONE + step_register
        checked = 0
        for index, result in enumerate(stream):
            position = index * step
            sample = model.lane_index(position)
            if sample < 1:
                continue
            expected = round_half_up_sixteenths(64 * ramp[sample] + model.lane_mu(position))
            negated = round_half_up_sixteenths(-64 * ramp[sample] - model.lane_mu(position))
            assert result == (expected, negated, expected, negated), (step_register, index)
            checked += 1
        assert checked >= 2 * samples * 3 // 4 - 1


def test_saturation():
    high = model.farrow_stages(-128, 127, 127, -128, 32)
    assert high.r > model.OUT_MAX and high.y == 511
    low = model.farrow_stages(127, -128, -128, 127, 32)
    assert low.r < model.OUT_MIN and low.y == -512


def test_farrow_error_bound():
    failures, worst = model.check_farrow(random.Random(3), 300)
    assert failures == 0
    assert worst < 0.05


def test_starts_table():
    for lanes, (width, counts) in PLAN_STARTS.items():
        assert model.window_size(lanes) == width
        starts = model.window_starts(lanes)
        assert tuple(high - low + 1 for low, high in starts) == counts
    assert model.check_starts() == 0


def test_lane_count_range():
    limit = SAMPLES * model.ONE
    fewest = gen_cases.fewest_lanes(LANES)
    counts = set()
    cases = list(model.extreme_phase_cases())
    rng = random.Random(5)
    cases += [model.random_phase_case(rng) for _ in range(20000)]
    for phase, step in cases:
        positions = [phase + k * step for k in range(SAMPLES + 1)]
        counts.add(sum(1 for position in positions[:SAMPLES] if position < limit))
    assert min(counts) == fewest and max(counts) == SAMPLES

    accumulator = model.PhaseAccumulator(LANES)
    for _ in range(20000):
        timing = accumulator.advance(rng.randint(0, model.STEP_LIMIT),
                                     rng.randint(model.CORRECTION_MIN, model.CORRECTION_MAX))
        assert fewest <= timing.count <= SAMPLES
        assert timing.phase < 1 << 25 and timing.positions[-1] < 1 << 30


def test_windows_hold_taps():
    rng = random.Random(9)
    for lanes in model.LANE_RANGE:
        assert model.check_windows(rng, 3000, lanes) == 0


def test_step_rules():
    assert model.clamp_step_register(0xFFFFFF) == model.STEP_LIMIT
    assert model.clamp_step_register(0x1555554) == 0x555554
    assert model.word_step(0, -32768) == model.ONE
    assert model.word_step(model.STEP_LIMIT, 32767) == model.STEP_LARGEST

    # Check that the first word and the word after enable ignore the correction
    resampler = model.Resampler(LANES, step_register=0x100000)
    word = [(0, 0, 0, 0)] * SAMPLES
    resampler.accept(word, 30000)
    assert resampler.waiting[1].step == model.ONE + 0x100000
    resampler.accept(word, -5000)
    assert resampler.waiting[1].step == model.ONE + 0x100000 + 30000
    resampler.resume()
    resampler.accept(word, 0)
    assert resampler.waiting[1].step == model.ONE + 0x100000


def test_packing():
    word = [(0, 0, 0, 0)] * 32
    word[5] = (0, 0x12, 0, 0)
    assert model.pack_input(word, 0) == 0x12 << (32 * 5 + 8)
    assert model.pack_input([(0, 0, 0, 0)] * 32, -1) == 0xFFFF << 1024
    word[31] = (-1, 2, -128, 127)
    value = model.pack_input(word, -300)
    assert model.unpack_input(value, 32) == (word, -300)
    sample = (1, -1, 0, -512)
    assert model.pack_output(sample) == (0x200 << 30) | (0x3FF << 10) | 1
    assert model.unpack_output(model.pack_output(sample)) == sample


def test_case_files():
    for name in CASE_NAMES:
        prefix = os.path.join(CASES, name)
        for suffix, digits in ((".param.hex", None), (".in.hex", model.input_digits(LANES)), (".out.hex", 10)):
            with open(prefix + suffix) as handle:
                lines = handle.read().splitlines()
            assert lines[0] == "// Generated by model/gen_cases.py from the reference model; do not edit."
            assert lines[1].startswith("// ") and len(lines[1]) > 10
            if digits:
                assert all(len(line) == digits for line in lines[2:])
        step_register, word_count, sample_count = model.read_hex(prefix + ".param.hex")
        assert sample_count % SAMPLES == 0
        assert model.replay_case(prefix, LANES) == [], name


def test_case_contents():
    extremes = [part for value in model.read_hex(os.path.join(CASES, "extremes.out.hex"))
                for part in model.unpack_output(value)]
    assert 511 in extremes and -512 in extremes
    assert model.read_hex(os.path.join(CASES, "workload.param.hex"))[0] == 0
    assert model.read_hex(os.path.join(CASES, "partial.param.hex"))[0] == model.STEP_LIMIT


def test_cases_reproduced():
    generator = os.path.join(ROOT, "model", "gen_cases.py")
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, generator, "--out", folder],
                       check=True, stdout=subprocess.DEVNULL)
        generated = sorted(os.listdir(folder))
        committed = sorted(name for name in os.listdir(CASES) if name.endswith(".hex"))
        assert generated == committed
        for name in generated:
            with open(os.path.join(folder, name), "rb") as new, \
                    open(os.path.join(CASES, name), "rb") as old:
                assert new.read() == old.read(), name


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
