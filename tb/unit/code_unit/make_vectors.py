#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_vectors.py        Code unit stimulus and composites from the model
# -----------------------------------------------------------------------------

"""Writes stimulus.hex (one line a cycle: check, bank, n, tap_load_t) and
expected.hex (one line a cycle: composite im and re) for code_unit_tb.
The first line of each file holds its entry count."""

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import bfjd_model as bm  # noqa: E402

# =============================================================================
# Model state
# =============================================================================


class Banks:
    def __init__(self):
        self.tap_words = [[0] * 8, [0] * 8]
        self.codes = [0, 0]

    def load(self, taps):
        if not taps or not taps["load"]:
            return
        if taps["index"] < 8:
            self.tap_words[taps["bank"]][taps["index"]] = taps["word"]
        elif taps["index"] == 8:
            self.codes[taps["bank"]] = taps["word"]

    def composite(self, bank, n):
        if n >= bm.COMPOSITE:
            return (0, 0)
        channels = np.zeros((1, bm.TAPS, 2), dtype=np.int64)
        for i, word in enumerate(self.tap_words[bank]):
            channels[0, 2 * i], channels[0, 2 * i + 1] = bm.unpack_two8(word)
        value = bm.composite(channels, bm.code_chips(self.codes[bank]))[0, n]
        return (int(value[0]), int(value[1]))


# =============================================================================
# Scenario
# =============================================================================


def tap_word(rng, parts=None):
    if parts is None:
        parts = [rng.choice([-127, 127]) if rng.random() < 0.2 else rng.randrange(-127, 128)
                 for _ in range(4)]
    return bm.pack_two8((parts[0], parts[1]), (parts[2], parts[3]))


def build(rng):
    cycles = []

    def cycle(bank=0, n=0, check=False, taps=None):
        cycles.append({"check": int(check), "bank": bank, "n": n, "taps": taps})

    def load(bank, index, word):
        return {"load": 1, "bank": bank, "index": index, "word": word}

    def fill(bank, words, code):
        for index, word in enumerate(words):
            cycle(taps=load(bank, index, word))
        cycle(taps=load(bank, 8, code))

    def sweep(bank):
        for n in range(32):
            cycle(bank, n, True)

    # every code chip, and full-scale taps of both signs
    constant_codes = [bm.code_word([chip] * 16) for chip in range(4)]
    for code in constant_codes:
        for value in (127, -127):
            fill(0, [tap_word(rng, [value, -value, value, value])] * 8, code)
            sweep(0)
    for value in (127, -127):
        fill(1, [tap_word(rng, [value, value, -value, value])] * 8, bm.code_word([q % 4 for q in range(16)]))
        sweep(1)

    # one nonzero tap at each place and one chip at each place
    for w in range(16):
        words = [0] * 8
        parts = [rng.randrange(-127, 128) for _ in range(2)]
        words[w // 2] = tap_word(rng, parts + [0, 0] if w % 2 == 0 else [0, 0] + parts)
        fill(0, words, rng.getrandbits(32))
        sweep(0)

    # random banks
    for _ in range(20):
        bank = rng.randrange(2)
        fill(bank, [tap_word(rng) for _ in range(8)], rng.getrandbits(32))
        sweep(bank)

    # one bank in use while the other loads, every cycle, then swapped
    fill(0, [tap_word(rng) for _ in range(8)], rng.getrandbits(32))
    for round_number in range(8):
        in_use = round_number & 1
        for k in range(32):
            index = k % 9
            word = tap_word(rng) if index < 8 else rng.getrandbits(32)
            cycle(in_use, k, True, load(1 - in_use, index, word))

    # a load in the same cycle as n on that bank is seen
    for k in range(64):
        index = rng.randrange(9)
        word = tap_word(rng) if index < 8 else rng.getrandbits(32)
        bank = rng.randrange(2)
        cycle(bank, rng.randrange(31), True, load(bank, index, word))

    # unused indexes and loads not asserted change nothing
    for index in range(9, 16):
        cycle(0, index, True, load(rng.randrange(2), index, rng.getrandbits(32)))
    for k in range(16):
        taps = {"load": 0, "bank": rng.randrange(2), "index": rng.randrange(9), "word": rng.getrandbits(32)}
        cycle(rng.randrange(2), k, True, taps)

    # random traffic
    for _ in range(4000):
        taps = None
        if rng.random() < 0.3:
            index = rng.randrange(10)
            taps = load(rng.randrange(2), index, tap_word(rng) if index < 8 else rng.getrandbits(32))
        cycle(rng.randrange(2), rng.randrange(32), True, taps)

    for _ in range(8):
        cycle()
    return cycles


# =============================================================================
# Output
# =============================================================================


def pack_taps(taps):
    if not taps:
        return 0
    return (taps["load"] << 37) | (taps["bank"] << 36) | (taps["index"] << 32) | taps["word"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cycles = build(rng)
    banks = Banks()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as stimulus, \
         open(os.path.join(args.out, "expected.hex"), "w") as expected:
        stimulus.write(f"{len(cycles):012x}\n")
        expected.write(f"{len(cycles):06x}\n")
        for entry in cycles:
            banks.load(entry["taps"])
            re, im = banks.composite(entry["bank"], entry["n"])
            word = (entry["check"] << 44) | (entry["bank"] << 43) | (entry["n"] << 38) | pack_taps(entry["taps"])
            stimulus.write(f"{word:012x}\n")
            expected.write(f"{((im & 0xFFF) << 12) | (re & 0xFFF):06x}\n")
    print(f"code unit vectors: {len(cycles)} cycles, {sum(e['check'] for e in cycles)} checked")


if __name__ == "__main__":
    main()
