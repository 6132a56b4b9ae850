#!/usr/bin/env python3
# ============================================================================
# decoder_vectors.py    Decoder input and descriptor vectors from the model
# ============================================================================

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import fec_model as fec  # noqa: E402

CASES = ("clean", "single", "double", "triple", "heavy", "mixed")

# Every 29th codeword is also sent a second time with in_cut set
CUT_EVERY = 29


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("//")]


def descriptor(syndrome, cut):
    """{uncorrectable, corrected, count, position1, value1, position2, value2}"""
    result = fec.decode(syndrome)
    if cut or result.outcome == fec.OUTCOME_UNCORRECTABLE:
        return 1 << 39
    if result.outcome == fec.OUTCOME_NONE:
        return 0
    errors = list(result.errors) + [(0, 0)] * (2 - len(result.errors))
    value = (1 << 38) | (len(result.errors) << 36)
    (position1, value1), (position2, value2) = errors
    return value | (position1 << 28) | (value1 << 18) | (position2 << 10) | value2


def vector(word, cut):
    partials = fec.codeword_partial_syndromes(word)
    lane_syndrome = 0
    for lane, partial in enumerate(partials):
        lane_syndrome |= fec.pack_partial_syndromes(partial) << (40 * lane)
    syndrome = fec.combine_partial_syndromes(partials)
    if syndrome != fec.syndromes(word):
        raise RuntimeError("lane partial syndromes do not add up to S")
    return (int(cut) << 200) | (lane_syndrome << 40) | descriptor(syndrome, cut)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="vector file for $readmemh")
    options = parser.parse_args()

    lines = []
    tally = {"clean": 0, "one": 0, "two": 0, "uncorrectable": 0, "cut": 0}
    for name in CASES:
        received = read_hex(ROOT / "tests" / "cases" / f"{name}.rx.hex")
        expected = read_hex(ROOT / "tests" / "cases" / f"{name}.exp.hex")
        for index, (value, flags) in enumerate(zip(received, expected)):
            word = fec.int_to_symbols(value, fec.N)
            checked = fec.check_codeword(word)
            if (checked.uncorrectable << 1 | checked.corrected) != flags >> fec.CODEWORD_BITS:
                raise RuntimeError(f"{name} line {index}: model flags differ from the case file")
            outcome = fec.decode(fec.syndromes(word)).outcome
            tally[{"none": "clean"}.get(outcome, outcome)] += 1
            lines.append(vector(word, False))
            if index % CUT_EVERY == 0:
                lines.append(vector(word, True))
                tally["cut"] += 1

    with open(options.output, "w", newline="\n") as handle:
        handle.writelines(f"{line:051x}\n" for line in lines)
    print(f"{len(lines)} vectors:", ", ".join(f"{key} {count}" for key, count in tally.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
