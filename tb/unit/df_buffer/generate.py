#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py             Data-field words, map and matched-filter read order
# -----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../model"))

import bfjd_model as model  # noqa: E402

LANES = 4
GROUP = 8


def read_order(users):
    """Logical addresses in the matched filter's request order, with pass marks.

    Beam pair p, groups of up to 8 symbols, user batches of LANES, symbols,
    both beams, n = 0 ... n_max. Bit 11 marks the first read of a pass.
    """
    batches = (users + LANES - 1) // LANES
    order = []
    for pair in range(model.PAIRS):
        for first in range(0, model.SYMBOLS, GROUP):
            symbols = range(first, min(first + GROUP, model.SYMBOLS))
            for _ in range(batches):
                mark = 1 << 11
                for m in symbols:
                    last = min(model.COMPOSITE - 1, model.FIELD_CHIPS - 1 - model.SPREAD * m)
                    for _beam in range(2):
                        for n in range(last + 1):
                            chip = model.SPREAD * m + n
                            order.append(mark | model.df_logical(chip, pair))
                            mark = 0
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fields", type=int, default=8)
    parser.add_argument("--users", type=int, default=8)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected word, so the bench must fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # field number in [31:28], logical address in [27:17], random below
    data = []
    physical = []
    for f in range(args.fields):
        scale = model.df_scale(f)
        for logical in range(model.DF_WORDS):
            data.append(((f & 15) << 28) | (logical << 17) | rng.randrange(1 << 17))
            physical.append(model.df_physical(logical, scale))
    expect = list(data)
    if args.corrupt:
        index = rng.randrange(len(expect))
        expect[index] ^= 1 << 3

    order = read_order(args.users)
    files = {"data.hex": ["%08x" % d for d in data],
             "expect.hex": ["%08x" % d for d in expect],
             "physical.hex": ["%03x" % p for p in physical],
             "order.hex": ["%03x" % o for o in order]}
    for name, lines in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "sizes.txt"), "w") as handle:
        handle.write("%d %d\n" % (args.fields, len(order)))
    print("fields %d, reads a field %d" % (args.fields, len(order)))


if __name__ == "__main__":
    main()
