#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py             Combiner test vectors and expected data-field words
# -----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../model"))

import bfjd_model as model  # noqa: E402

CHIPS = 64
ANTENNAS = 8
BEAMS = 8


def field(value, bits):
    return value & ((1 << bits) - 1)


def weight_word(w):
    return field(w[0], 16) | (field(w[1], 16) << 16)


def chip_word(chip):
    word = 0
    for a, (x_re, x_im) in enumerate(chip):
        word |= field(x_re, 10) << (20 * a)
        word |= field(x_im, 10) << (20 * a + 10)
    return word


def random_part(rng, amplitude):
    return rng.randint(-amplitude, amplitude) if amplitude < 512 else rng.randint(-512, 511)


def shift_run(rng, index):
    """Every beam sees every shift across the 16 runs; amplitudes follow it."""
    shifts = [(index + b) % 16 for b in range(BEAMS)]
    chip_amplitude = [8, 64, 511][index % 3]
    weights = []
    for b in range(BEAMS):
        amplitude = max(1, min(512, round(45 * 2 ** shifts[b] / chip_amplitude)))
        weights.append([(random_part(rng, amplitude), random_part(rng, amplitude))
                        for _ in range(ANTENNAS)])
    chips = [[(random_part(rng, chip_amplitude), random_part(rng, chip_amplitude))
              for _ in range(ANTENNAS)] for _ in range(CHIPS)]
    return shifts, weights, chips


def tie_run(rng, index):
    """Beam b sees antenna b alone with a real weight; chips land on halves."""
    shifts = [(index * 8 + b) % 15 + 1 for b in range(BEAMS)]
    weights = []
    factors = []
    for b in range(BEAMS):
        s = shifts[b]
        if s <= 10:
            w, step = 1, 1 << (s - 1)
        else:
            w, step = -512, -(1 << (s - 10))
        weights.append([(w, 0) if a == b else (0, 0) for a in range(ANTENNAS)])
        factors.append(step)
    chips = []
    for _ in range(CHIPS):
        chip = []
        for a in range(ANTENNAS):
            step = factors[a]
            parts = []
            for _ in range(2):
                odd = rng.choice([k for k in range(-512, 512)
                                  if k % 2 and -512 <= k * step <= 511])
                parts.append(odd * step)
            chip.append(tuple(parts))
        chips.append(chip)
    return shifts, weights, chips


def full_scale_run(rng, index):
    shifts = [(index + b) % 16 for b in range(BEAMS)]
    if index % 8 == 0:
        weights = [[(-512, -512)] * ANTENNAS for _ in range(BEAMS)]
        chips = [[(-512, -512)] * ANTENNAS] * 4 + [[(511, 511)] * ANTENNAS] * 4
    else:
        ends = (-512, 511)
        weights = [[(rng.choice(ends), rng.choice(ends)) for _ in range(ANTENNAS)]
                   for _ in range(BEAMS)]
        chips = [[(rng.choice(ends), rng.choice(ends)) for _ in range(ANTENNAS)]
                 for _ in range(8)]
    chips = (chips * (CHIPS // len(chips) + 1))[:CHIPS]
    return shifts, weights, chips


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected word, so the bench must fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    runs = [shift_run(rng, i) for i in range(16)]
    runs += [tie_run(rng, i) for i in range(2)]
    runs += [full_scale_run(rng, i) for i in range(16)]

    config_lines = []
    memory_lines = []
    chip_lines = []
    expect_lines = []
    for shifts, weights, chips in runs:
        select = rng.randrange(256)
        memory = [rng.randrange(1 << 32) for _ in range(256)]
        for b in range(BEAMS):
            set_index = (select >> b) & 1
            for a in range(ANTENNAS):
                memory[64 * set_index + 8 * b + a] = weight_word(weights[b][a])
        beam_shift = sum(s << (4 * b) for b, s in enumerate(shifts))
        config_lines += ["%08x" % select, "%08x" % beam_shift]
        memory_lines += ["%08x" % word for word in memory]
        beams = model.combiner(chips, weights, shifts)
        for c, chip in enumerate(chips):
            chip_lines.append("%040x" % chip_word(chip))
            for p in range(4):
                expect_lines.append("%08x" % model.pack_two8(beams[c, 2 * p], beams[c, 2 * p + 1]))

    if args.corrupt:
        index = rng.randrange(len(expect_lines))
        expect_lines[index] = "%08x" % (int(expect_lines[index], 16) ^ (1 << 17))

    for name, lines in (("config.hex", config_lines), ("memory.hex", memory_lines),
                        ("chips.hex", chip_lines), ("expect.hex", expect_lines)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "sizes.txt"), "w") as handle:
        handle.write("%d %d\n" % (len(runs), CHIPS))
    print("runs %d, chips %d, words %d" % (len(runs), len(chip_lines), len(expect_lines)))


if __name__ == "__main__":
    main()
