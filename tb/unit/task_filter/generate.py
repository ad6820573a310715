#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py             Matched-filter field, channels, codes and expected Z
# -----------------------------------------------------------------------------

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../model"))

import bfjd_model as model  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--users", type=int, default=8)
    parser.add_argument("--scale", choices=("full", "random"), default="random",
                        help="full: coherent extreme values that saturate Z both ways")
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected word, so the bench must fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    def part():
        return rng.randint(-127, 127)

    users = args.users
    if args.scale == "full":
        sign = [1 if k % 2 == 0 else -1 for k in range(model.USERS)]
        channels = np.array([[[[127 * sign[k], -127 * sign[k]]] * model.TAPS] * model.BEAMS
                             for k in range(model.USERS)])
        codes = [[0] * model.SPREAD for _ in range(model.USERS)]
        beams = np.array([[[127, -127]] * model.BEAMS] * model.FIELD_CHIPS)
    else:
        channels = np.array([[[[part(), part()] for _ in range(model.TAPS)]
                              for _ in range(model.BEAMS)] for _ in range(model.USERS)])
        codes = [[rng.randrange(4) for _ in range(model.SPREAD)] for _ in range(model.USERS)]
        beams = np.array([[[part(), part()] for _ in range(model.BEAMS)]
                          for _ in range(model.FIELD_CHIPS)])

    composites = np.array([model.composite(channels[k], codes[k]) for k in range(users)])
    z = model.matched_filter(beams, composites)

    cov = [rng.randrange(1 << 32) for _ in range(512)]
    for k in range(model.USERS):
        for b in range(model.BEAMS):
            for i in range(8):
                cov[model.channel_word(k, b, 2 * i)] = model.pack_two8(
                    channels[k, b, 2 * i], channels[k, b, 2 * i + 1])

    # words of users beyond K keep the value the bench fills u_chol with
    chol = [rng.randrange(1 << 32) for _ in range(512)]
    expect = list(chol[:176])
    for k in range(users):
        for m in range(model.SYMBOLS):
            expect[model.z_word(k, m)] = model.pack16(z[k, m])
    if args.corrupt:
        k = rng.randrange(users)
        m = rng.randrange(model.SYMBOLS)
        expect[model.z_word(k, m)] ^= 1 << 20

    files = {"cov.hex": ["%08x" % w for w in cov],
             "chol.hex": ["%08x" % w for w in chol],
             "expect.hex": ["%08x" % w for w in expect],
             "field.hex": ["%08x" % w for w in model.df_field_words(beams)],
             "codes.hex": ["%08x" % model.code_word(c) for c in codes]}
    for name, lines in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "sizes.txt"), "w") as handle:
        handle.write("%d\n" % users)
    saturated = int(np.sum(np.abs(z[:users]) == 32767))
    print("users %d, Z values %d, saturated parts %d" % (users, users * model.SYMBOLS, saturated))


if __name__ == "__main__":
    main()
