#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_vectors.py        Pivot stimulus and reciprocals from the model
# -----------------------------------------------------------------------------

"""Writes stimulus.hex (one line a cycle: valid, d) and expected.hex (one
line a cycle: r) for pivot_tb. The first line of each file holds the count."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import bfjd_model as bm  # noqa: E402

TOP = (1 << 39) - 1


def build(rng):
    values = []

    def add(d, valid=1):
        values.append((valid, d))

    # the cases of the specification's first step
    for d in (0, -1, -2, -(1 << 39), -rng.randrange(1 << 39), 1, 2, 3, 4, 5, TOP, TOP - 1, 1 << 38):
        add(d)

    # powers of two and their neighbours, every bit length
    for k in range(39):
        for d in ((1 << k) - 1, 1 << k, (1 << k) + 1):
            if 0 < d <= TOP:
                add(d)

    # every bit length with random lower bits
    for _ in range(40):
        for bits in range(1, 40):
            add((1 << (bits - 1)) | rng.randrange(1 << (bits - 1)) if bits > 1 else 1)

    # every M16 at q = 0, with random bits below it
    for m16 in range(1 << 14, 1 << 16):
        add((m16 << 14) | rng.randrange(1 << 14))

    # around the limit of 32,767 (d near 2^22)
    for d in range(4194000, 4195200, 7):
        add(d)

    # idle cycles carry garbage, then random traffic
    for _ in range(50):
        add(rng.randrange(-(1 << 39), 1 << 39), valid=0)
    for _ in range(3000):
        bits = rng.randrange(1, 41)
        d = rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1)) if bits < 41 else 0
        add(d, valid=int(rng.random() < 0.8))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    values = build(rng)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as stimulus, \
         open(os.path.join(args.out, "expected.hex"), "w") as expected:
        stimulus.write(f"{len(values):011x}\n")
        expected.write(f"{len(values):04x}\n")
        for valid, d in values:
            stimulus.write(f"{(valid << 40) | (d & ((1 << 40) - 1)):011x}\n")
            expected.write(f"{bm.rsqrt(d):04x}\n")
    print(f"pivot vectors: {len(values)} cycles")


if __name__ == "__main__":
    main()
