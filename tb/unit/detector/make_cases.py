#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py          Test cases of the detector unit benches
# -----------------------------------------------------------------------------

"""Writes the memory images and expected words of each detector case.

Every case directory holds:

  config.txt   K, then the eight CODE_k words (hex)
  cov.hex      u_cov, 512 words of effective channels
  gram.txt     E, then "area address word" lines of T0, T1 (u_chol) and T0L (spare)
  chol_in.hex  u_chol before the Cholesky: T0 and T1
  spare_in.hex spare words before the Cholesky: T0L
  chol.txt     "area address word" lines of D0, B1, D1, B2, D2 (u_chol) and DL (spare)
  solve_in.hex u_chol before the substitution: Z, factors, DL in the T0 words
  solve.txt    "area address word" lines of y (u_chol), then the symbols in port order
"""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import bfjd_model as bm  # noqa: E402

CHOL_WORDS = 512
SPARE_WORDS = 128
DL_COPY_BASE = 176


def random_channels(rng, users, scale=127):
    return bm.cplx(rng.integers(-scale, scale + 1, (users, bm.BEAMS, bm.TAPS)),
                   rng.integers(-scale, scale + 1, (users, bm.BEAMS, bm.TAPS)))


def random_codes(rng, users):
    return [[int(c) for c in rng.integers(0, 4, bm.SPREAD)] for _ in range(users)]


def case_channels(name, rng):
    if name == "k8":
        users = 8
        channels = random_channels(rng, users)
        codes = random_codes(rng, users)
    elif name == "k1":
        users = 1
        channels = random_channels(rng, users)
        codes = random_codes(rng, users)
    elif name == "k3":
        users = 3
        channels = random_channels(rng, users, scale=40)
        codes = random_codes(rng, users)
    elif name == "k5":
        users = 5
        channels = random_channels(rng, users)
        codes = random_codes(rng, users)
    elif name == "k6":
        users = 6
        channels = random_channels(rng, users)
        codes = random_codes(rng, users)
    elif name == "singular":
        # users 0 and 1 identical, user 2 silent: pivots at or below zero
        users = 4
        channels = random_channels(rng, users)
        codes = random_codes(rng, users)
        channels[1] = channels[0]
        codes[1] = list(codes[0])
        channels[2] = 0
    else:
        raise ValueError(name)
    return users, channels, codes


def write_words(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % (int(word) & 0xFFFFFFFF))


def write_checks(path, lines, head=None):
    with open(path, "w") as handle:
        if head is not None:
            handle.write("%s\n" % head)
        for area, address, word in lines:
            handle.write("%s %d %08x\n" % (area, address, int(word) & 0xFFFFFFFF))


def make_case(name, seed, out_dir):
    rng = np.random.default_rng(seed)
    users, channels, codes = case_channels(name, rng)
    code_words = [bm.code_word(code) for code in codes] + [0] * (bm.USERS - users)

    # effective channels in u_cov
    cov = [0] * CHOL_WORDS
    for k in range(users):
        for b in range(bm.BEAMS):
            for w in range(0, bm.TAPS, 2):
                cov[bm.channel_word(k, b, w)] = bm.pack_two8(channels[k, b, w], channels[k, b, w + 1])

    composites = np.stack([bm.composite(channels[k], codes[k]) for k in range(users)])
    blocks = bm.gram(composites)
    factor = bm.cholesky_blocks(blocks)
    chol_words, spare_words = bm.chol_words(blocks, factor)

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "config.txt"), "w") as handle:
        handle.write("%d\n" % users)
        for word in code_words:
            handle.write("%08x\n" % word)
    write_words(os.path.join(out_dir, "cov.hex"), cov)

    # Gram
    gram_lines = []
    for k in range(users):
        for l in range(k, users):
            index = bm.upper_index(k, l, users)
            gram_lines.append(("chol", bm.CHOL_BASE["T0"] + index, bm.pack16(blocks["T0"][k, l])))
            gram_lines.append(("spare", index, bm.pack16(blocks["T0L"][k, l])))
        for l in range(users):
            gram_lines.append(("chol", bm.CHOL_BASE["T1"] + 8 * k + l, bm.pack16(blocks["T1"][k, l])))
    write_checks(os.path.join(out_dir, "gram.txt"), gram_lines, head="%d" % blocks["E"])

    # Cholesky input and expected words
    z = bm.cplx(rng.integers(-32767, 32768, (users, bm.SYMBOLS)),
                rng.integers(-32767, 32768, (users, bm.SYMBOLS)))
    chol_in = [int(v) for v in rng.integers(0, 1 << 32, CHOL_WORDS, dtype=np.uint64)]
    spare_in = [int(v) for v in rng.integers(0, 1 << 32, SPARE_WORDS, dtype=np.uint64)]
    for area, address, word in gram_lines:
        if area == "chol":
            chol_in[address] = word
        else:
            spare_in[address] = word
    for k in range(users):
        for m in range(bm.SYMBOLS):
            chol_in[bm.z_word(k, m)] = bm.pack16(z[k, m])
    write_words(os.path.join(out_dir, "chol_in.hex"), chol_in)
    write_words(os.path.join(out_dir, "spare_in.hex"), spare_in)

    chol_lines = []
    for address in sorted(chol_words):
        if address >= bm.CHOL_BASE["D0"]:
            chol_lines.append(("chol", address, chol_words[address]))
    for address in sorted(spare_words):
        chol_lines.append(("spare", address - bm.DF_SPARE_BASE["DL"], spare_words[address]))
    pivots = " ".join(str(r) for r in factor["r0"] + factor["r1"] + factor["r2"] + factor["rL"])
    write_checks(os.path.join(out_dir, "chol.txt"), chol_lines)
    with open(os.path.join(out_dir, "pivots.txt"), "w") as handle:
        handle.write(pivots + "\n")

    # Substitution input: the factors as the Cholesky leaves them
    solve_in = list(chol_in)
    for address, word in chol_words.items():
        if address >= bm.CHOL_BASE["D0"]:
            solve_in[address] = word
    for i in range(users):
        for j in range(i + 1):
            word = bm.pack_pivot(factor["DL"][i, j, 0]) if i == j else bm.pack16(factor["DL"][i, j])
            solve_in[DL_COPY_BASE + bm.lower_index(i, j)] = word
    write_words(os.path.join(out_dir, "solve_in.hex"), solve_in)

    y, x = bm.substitution(z, factor)
    solve_lines = []
    for k in range(users):
        for m in range(bm.SYMBOLS):
            solve_lines.append(("chol", bm.z_word(k, m), bm.pack16(y[k, m])))
    for m in range(bm.SYMBOLS - 1, -1, -1):
        for k in range(users):
            last = 1 if (m == 0 and k == users - 1) else 0
            # tuser without flag and field, which the bench adds
            solve_lines.append(("sym%d" % last, (k << 5) | m, bm.pack16(x[k, m])))
    write_checks(os.path.join(out_dir, "solve.txt"), solve_lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="directory that receives one folder a case")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    for index, name in enumerate(("k8", "k1", "k3", "singular", "k5", "k6")):
        make_case(name, args.seed + index, os.path.join(args.out, name))


if __name__ == "__main__":
    main()
