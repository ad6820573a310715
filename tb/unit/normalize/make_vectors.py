#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_vectors.py        Normalize stimulus and results from the model
# -----------------------------------------------------------------------------

"""Writes stimulus.hex (one line a cycle: valid, zero index, im 7 ... 0,
re 7 ... 0) and expected.hex (one line a cycle: shift n, im 7 ... 0,
re 7 ... 0) for normalize_tb. The first line of each file holds the count."""

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import bfjd_model as bm  # noqa: E402

BITS = bm.ACC_BITS

# =============================================================================
# Model
# =============================================================================


def expected(u, zero_index):
    """v and n of one normalize; the restart antenna comes from zero_index."""
    r16 = np.zeros((bm.ANTENNAS, bm.ANTENNAS, 2), dtype=np.int64)
    r16[zero_index, zero_index, 0] = 1
    v = bm.normalize(u, r16)
    n = min(bm.redundant_sign_bits(part) for part in np.asarray(u).flatten())
    return v, n


# =============================================================================
# Scenario
# =============================================================================


def with_redundancy(rng, n):
    """A 40-bit value with at least n redundant sign bits."""
    bits = BITS - 1 - n
    if bits == 0:
        return rng.choice([0, -1])
    return rng.randrange(-(1 << bits), 1 << bits)


def exact_redundancy(rng, n):
    """A 40-bit value with exactly n redundant sign bits."""
    bits = BITS - 1 - n
    if bits == 0:
        return rng.choice([0, -1])
    magnitude = (1 << (bits - 1)) | rng.randrange(1 << (bits - 1))
    return magnitude if rng.random() < 0.5 else ~magnitude


def build(rng):
    vectors = []

    def add(u, zero_index=None, valid=1):
        zero_index = rng.randrange(8) if zero_index is None else zero_index
        vectors.append((valid, zero_index, np.asarray(u, dtype=np.int64).reshape(bm.ANTENNAS, 2)))

    zero = np.zeros((bm.ANTENNAS, 2), dtype=np.int64)

    # all-zero input restarts at every antenna
    for zero_index in range(8):
        add(zero, zero_index)

    # all parts -1, and one part -1 among zeros
    add(np.full((bm.ANTENNAS, 2), -1))
    for place in range(16):
        u = zero.copy().flatten()
        u[place] = -1
        add(u)

    # one nonzero part at every place, every bit length, both signs
    for place in range(16):
        for bits in range(BITS):
            u = zero.copy().flatten()
            u[place] = exact_redundancy(rng, BITS - 1 - bits) if bits else 1
            add(u)
            u[place] = -(1 << bits)
            add(u)

    # full-scale parts
    for value in ((1 << (BITS - 1)) - 1, -(1 << (BITS - 1))):
        u = np.array([with_redundancy(rng, 10) for _ in range(16)])
        u[rng.randrange(16)] = value
        add(u)

    # every common shift, set by one part of many
    for _ in range(20):
        for n in range(BITS):
            u = np.array([0 if rng.random() < 0.2 else with_redundancy(rng, n) for _ in range(16)])
            u[rng.randrange(16)] = exact_redundancy(rng, n)
            add(u)

    # idle cycles carry garbage
    for _ in range(50):
        add([rng.randrange(-(1 << 39), 1 << 39) for _ in range(16)], valid=0)

    # random traffic
    for _ in range(2000):
        n = rng.randrange(BITS)
        u = np.array([0 if rng.random() < 0.1 else with_redundancy(rng, n) for _ in range(16)])
        add(u, valid=int(rng.random() < 0.9))
    return vectors


# =============================================================================
# Output
# =============================================================================


def pack(values, bits):
    word = 0
    for value in reversed(list(values)):
        word = (word << bits) | (int(value) & ((1 << bits) - 1))
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = build(rng)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as stimulus, \
         open(os.path.join(args.out, "expected.hex"), "w") as result:
        stimulus.write(f"{len(vectors):0162x}\n")
        result.write(f"{len(vectors):066x}\n")
        for valid, zero_index, u in vectors:
            v, n = expected(u, zero_index)
            word = (valid << 643) | (zero_index << 640) | (pack(u[:, 1], BITS) << 320) | pack(u[:, 0], BITS)
            stimulus.write(f"{word:0162x}\n")
            word = (n << 256) | (pack(v[:, 1], 16) << 128) | pack(v[:, 0], 16)
            result.write(f"{word:066x}\n")
    print(f"normalize vectors: {len(vectors)} cycles")


if __name__ == "__main__":
    main()
