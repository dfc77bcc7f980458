#!/usr/bin/env python3
# Tile test vectors

import argparse
import math
import os
import random
import re
import sys
from collections import namedtuple

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import trs_model as model

SAMPLE_BITS = 32
RESULT_BITS = 40
MU_BITS = 6


def package_lanes():
    path = os.path.join(ROOT, "rtl", "resampler_pkg.sv")
    with open(path) as handle:
        found = re.search(r"LANES_PER_TILE\s*=\s*(\d+)", handle.read())
    if not found:
        raise SystemExit(f"no LANES_PER_TILE in {path}")
    return int(found.group(1))


def random_sample(rng, extreme):
    if extreme:
        return tuple(rng.choice((-128, -127, 126, 127)) for _ in range(4))
    return tuple(rng.randint(-128, 127) for _ in range(4))


def pack_sample(sample):
    value = 0
    for part in reversed(sample):
        value = (value << 8) | (part & 0xFF)
    return value


Segment = namedtuple("Segment", "kind length")


def plan_segments(rng, cycles):
    # Open with a reset, close with enough idle cycles to drain the tile
    segments = [Segment("reset", 3)]
    total = 3
    kinds = ("full", "prefix", "random", "gaps", "idle", "extreme", "reset", "single")
    weights = (3, 3, 4, 2, 2, 2, 1, 1)
    while total < cycles:
        kind = rng.choices(kinds, weights)[0]
        length = {"reset": rng.randint(1, 3), "idle": rng.randint(8, 40),
                  "single": rng.randint(10, 30)}.get(kind, rng.randint(10, 80))
        segments.append(Segment(kind, length))
        total += length
    segments.append(Segment("idle", 12))
    return segments


def lane_valids(rng, kind, lanes, index):
    if kind == "idle":
        return [False] * lanes
    if kind == "reset":
        return [rng.random() < 0.5 for _ in range(lanes)]
    if kind in ("full", "extreme"):
        return [True] * lanes
    if kind == "prefix":
        count = rng.randint(0, lanes)
        return [lane < count for lane in range(lanes)]
    if kind == "gaps":
        valid = rng.random() < 0.7
        return [valid] * lanes
    if kind == "single":
        return [lane == index % lanes for lane in range(lanes)]
    chance = rng.choice((0.2, 0.5, 0.8))
    return [rng.random() < chance for _ in range(lanes)]


def build_vectors(rng, lanes, cycles):
    width = model.window_size(lanes)
    offset_bits = max(1, math.ceil(math.log2(width - 3)))
    vectors = []
    counts = {"valid": 0, "saturated": 0}
    index = 0
    for segment in plan_segments(rng, cycles):
        for _ in range(segment.length):
            extreme = segment.kind == "extreme"
            window = [random_sample(rng, extreme) for _ in range(width)]
            valids = lane_valids(rng, segment.kind, lanes, index)
            offsets = []
            mus = []
            expected = []
            for lane in range(lanes):
                if valids[lane]:
                    offset = rng.randint(0, width - 4)
                    mu = rng.choice((0, 31, 32, 63)) if extreme else rng.randrange(64)
                    result = model.interpolate_sample(window[offset:offset + 4], mu)
                    counts["valid"] += 1
                    counts["saturated"] += sum(part in (model.OUT_MIN, model.OUT_MAX) for part in result)
                    expected.append(model.pack_output(result))
                else:
                    # Invalid lanes carry stale values, also offsets past the window
                    offset = rng.randrange(1 << offset_bits)
                    mu = rng.randrange(64)
                    expected.append(0)
                offsets.append(offset)
                mus.append(mu)
            vectors.append((segment.kind == "reset", valids, offsets, mus, window, expected))
            index += 1
    return vectors, offset_bits, counts


def pack_vector(vector, offset_bits):
    reset, valids, offsets, mus, window, expected = vector
    fields = [(int(reset), 1)]
    fields.append((sum(int(valid) << lane for lane, valid in enumerate(valids)), len(valids)))
    fields.append((sum(offset << (offset_bits * lane) for lane, offset in enumerate(offsets)), offset_bits * len(offsets)))
    fields.append((sum(mu << (MU_BITS * lane) for lane, mu in enumerate(mus)), MU_BITS * len(mus)))
    fields.append((sum(pack_sample(sample) << (SAMPLE_BITS * k) for k, sample in enumerate(window)), SAMPLE_BITS * len(window)))
    fields.append((sum(result << (RESULT_BITS * lane) for lane, result in enumerate(expected)), RESULT_BITS * len(expected)))
    value = 0
    for field, bits in fields:
        value = (value << bits) | field
    return value


def main():
    parser = argparse.ArgumentParser(description="Write random stimulus and expected results for the tile bench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--lanes", type=int, default=None)
    parser.add_argument("--output", default=os.path.join(ROOT, "build", "tile_rtl", "tile_vectors.hex"))
    arguments = parser.parse_args()

    lanes = arguments.lanes or package_lanes()
    rng = random.Random(arguments.seed)
    vectors, offset_bits, counts = build_vectors(rng, lanes, arguments.cycles)

    # Write the count first, then one vector a line
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(f"{len(vectors):x}\n")
        for vector in vectors:
            handle.write(f"{pack_vector(vector, offset_bits):x}\n")
    print(f"wrote {len(vectors)} vectors for {lanes} lanes to {arguments.output}")
    print(f"{counts['valid']} valid lane inputs, {counts['saturated']} saturated results")


if __name__ == "__main__":
    main()
