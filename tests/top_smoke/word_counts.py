#!/usr/bin/env python3
# Per-word lane counts of a test case

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import trs_model


def main():
    prefix, output = sys.argv[1], sys.argv[2]
    step_register, _, _ = trs_model.read_hex(prefix + ".param.hex")
    words = []
    corrections = []
    for value in trs_model.read_hex(prefix + ".in.hex"):
        word, correction = trs_model.unpack_input(value, trs_model.samples_per_word(trs_model.DEFAULT_LANES))
        words.append(word)
        corrections.append(correction)
    _, counts = trs_model.run_stream(words, corrections, step_register)
    with open(output, "w") as handle:
        for count in counts:
            handle.write(f"{count:02x}\n")
    print(f"{prefix}: {len(counts)} word counts written to {output}")


if __name__ == "__main__":
    main()
