#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_vectors.py        Lane stimulus and expected results from the model
# -----------------------------------------------------------------------------

"""Writes stimulus.hex (one line a cycle: lane_op_t then tap_load_t) and
expected.hex (one line a result: op cycle, acc, tag, re, im) for lane_tb.
The first line of each file holds its entry count."""

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import bfjd_model as bm  # noqa: E402

# =============================================================================
# Packing
# =============================================================================

OP_FIELDS = [("valid", 1), ("first", 1), ("last", 1), ("acc", 1), ("conj_a", 1),
             ("negate", 1), ("a_code", 1), ("b_code", 1), ("scale_a", 1),
             ("code_bank", 1), ("code_n", 5), ("a_re", 16), ("a_im", 16),
             ("b_re", 16), ("b_im", 16), ("tag", 8)]
TAP_FIELDS = [("load", 1), ("bank", 1), ("index", 4), ("word", 32)]


def pack(fields, values):
    word = 0
    for name, bits in fields:
        word = (word << bits) | (int(values.get(name, 0)) & ((1 << bits) - 1))
    return word


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# =============================================================================
# Lane model, as the unit contract defines it
# =============================================================================


class Lane:
    def __init__(self):
        self.tap_words = [[0] * 8, [0] * 8]
        self.codes = [0, 0]
        self.acc = [bm.cplx(0, 0), bm.cplx(0, 0)]

    def load(self, taps):
        if not taps.get("load"):
            return
        index = taps["index"]
        if index < 8:
            self.tap_words[taps["bank"]][index] = taps["word"]
        elif index == 8:
            self.codes[taps["bank"]] = taps["word"]

    def composite(self, bank, n):
        channels = np.zeros((1, bm.TAPS, 2), dtype=np.int64)
        for i, word in enumerate(self.tap_words[bank]):
            first, second = bm.unpack_two8(word)
            channels[0, 2 * i] = first
            channels[0, 2 * i + 1] = second
        response = bm.composite(channels, bm.code_chips(self.codes[bank]))
        if n >= bm.COMPOSITE:
            return bm.cplx(0, 0)
        return response[0, n]

    def step(self, op):
        """Adds the op's term; returns the result when the op is last."""
        op = {name: op.get(name, 0) for name, _ in OP_FIELDS}
        if not op["valid"]:
            return None
        code = self.composite(op["code_bank"], op["code_n"]) if (op["a_code"] or op["b_code"]) else None
        a = code if op["a_code"] else bm.cplx(signed(op["a_re"], 16), signed(op["a_im"], 16))
        b = code if op["b_code"] else bm.cplx(signed(op["b_re"], 16), signed(op["b_im"], 16))
        if op["scale_a"]:
            term = a * (1 << 15)
        else:
            term = bm.cmul(bm.conj(a) if op["conj_a"] else a, b)
        if op["negate"]:
            term = -term
        acc = op["acc"]
        self.acc[acc] = bm.wrap40(term if op["first"] else self.acc[acc] + term)
        if op["last"]:
            return (acc, op["tag"], int(self.acc[acc][0]), int(self.acc[acc][1]))
        return None


# =============================================================================
# Scenario
# =============================================================================

EDGES = [-32768, -32767, -1, 0, 1, 32767]


def operand(rng, edge_share=0.2):
    if rng.random() < edge_share:
        return rng.choice(EDGES)
    return rng.randrange(-32768, 32768)


def tap_word(rng):
    parts = [rng.choice([-127, 127, 0]) if rng.random() < 0.2 else rng.randrange(-127, 128)
             for _ in range(4)]
    return bm.pack_two8((parts[0], parts[1]), (parts[2], parts[3]))


def random_op(rng, first, last, acc, kinds=True):
    op = {"valid": 1, "first": first, "last": last, "acc": acc,
          "a_re": operand(rng), "a_im": operand(rng), "b_re": operand(rng), "b_im": operand(rng),
          "tag": rng.randrange(256), "code_bank": rng.randrange(2), "code_n": rng.randrange(32)}
    if kinds:
        op["conj_a"] = rng.randrange(2)
        op["negate"] = rng.randrange(2)
        op["scale_a"] = int(rng.random() < 0.15)
        code = rng.randrange(3)
        op["a_code"] = int(code == 1)
        op["b_code"] = int(code == 2)
    return op


def idle(rng, garbage):
    """A cycle without a valid op; with garbage, every other field is random."""
    if not garbage:
        return {}
    op = random_op(rng, rng.randrange(2), rng.randrange(2), rng.randrange(2))
    op["valid"] = 0
    return op


def build(rng):
    cycles = []

    def cycle(op=None, taps=None):
        cycles.append((op or {}, taps or {}))

    def load_bank(bank, code=None):
        for index in range(8):
            cycle(taps={"load": 1, "bank": bank, "index": index, "word": tap_word(rng)})
        word = code if code is not None else rng.getrandbits(32)
        cycle(taps={"load": 1, "bank": bank, "index": 8, "word": word})

    # banks filled before any code op
    load_bank(0)
    load_bank(1)

    # single terms over every flag combination
    for flags in range(64):
        op = random_op(rng, 1, 1, flags & 1, kinds=False)
        op["conj_a"] = (flags >> 1) & 1
        op["negate"] = (flags >> 2) & 1
        op["scale_a"] = (flags >> 3) & 1
        code = (flags >> 4) & 3
        op["a_code"] = int(code == 1)
        op["b_code"] = int(code == 2)
        cycle(op)

    # full-scale and edge operands
    for a_re in EDGES:
        for a_im in EDGES:
            for b in [(-32768, -32768), (-32768, 32767), (32767, 32767), (0, -32768)]:
                op = random_op(rng, 1, 1, rng.randrange(2))
                op.update({"a_re": a_re, "a_im": a_im, "b_re": b[0], "b_im": b[1],
                           "a_code": 0, "b_code": 0})
                cycle(op)

    # largest terms, 2^31 and -2^31
    for negate in (0, 1):
        for scale in (0, 1):
            op = random_op(rng, 1, 1, negate, kinds=False)
            op.update({"a_re": -32768, "a_im": -32768, "b_re": -32768, "b_im": -32768,
                       "conj_a": 1, "negate": negate, "scale_a": scale})
            cycle(op)

    # every chip at every n, both banks, both operand sides
    for bank in (0, 1):
        for side in ("a_code", "b_code"):
            for n in range(32):
                op = random_op(rng, 1, 1, n & 1, kinds=False)
                op.update({"code_bank": bank, "code_n": n, side: 1})
                if side == "a_code":
                    op.update({"b_re": 1, "b_im": 0})
                else:
                    op.update({"a_re": 1, "a_im": 0})
                cycle(op)

    # long sums of largest terms into both accumulators, back to back,
    # long enough to wrap the 40-bit accumulator
    length = 600
    for k in range(length):
        for acc in (0, 1):
            op = random_op(rng, int(k == 0), int(k == length - 1), acc, kinds=False)
            op.update({"a_re": -32768, "a_im": -32768, "b_re": -32768, "b_im": -32768,
                       "conj_a": 1, "negate": acc})
            cycle(op)

    # code ops on one bank while the other is loaded, then the banks swap
    for round_number in range(6):
        in_use = round_number & 1
        loads = [{"load": 1, "bank": 1 - in_use, "index": index, "word": tap_word(rng)}
                 for index in range(8)]
        loads.append({"load": 1, "bank": 1 - in_use, "index": 8, "word": rng.getrandbits(32)})
        for k in range(31):
            op = random_op(rng, int(k == 0), int(k == 30), round_number & 1)
            op.update({"code_bank": in_use, "code_n": k, "a_code": 0, "b_code": 1, "scale_a": 0})
            cycle(op, loads[k] if k < len(loads) else None)

    # a load and an op on the same bank in one cycle: the op sees the load
    for index in range(9):
        op = random_op(rng, 1, 1, 0)
        op.update({"code_bank": 0, "code_n": rng.randrange(31), "a_code": 1, "b_code": 0, "scale_a": 0})
        word = tap_word(rng) if index < 8 else rng.getrandbits(32)
        cycle(op, {"load": 1, "bank": 0, "index": index, "word": word})
        op = dict(op)
        op["tag"] = rng.randrange(256)
        cycle(op)

    # loads at unused indexes change nothing
    for index in range(9, 16):
        cycle(taps={"load": 1, "bank": rng.randrange(2), "index": index, "word": rng.getrandbits(32)})

    # random traffic with idle cycles, garbage in idle ops and random loads
    open_sums = [False, False]
    for k in range(6000):
        taps = None
        if rng.random() < 0.1:
            index = rng.randrange(16)
            taps = {"load": 1, "bank": rng.randrange(2), "index": index,
                    "word": tap_word(rng) if index < 8 else rng.getrandbits(32)}
        elif rng.random() < 0.05:
            taps = {"load": 0, "bank": rng.randrange(2), "index": rng.randrange(16),
                    "word": rng.getrandbits(32)}
        if rng.random() < 0.15:
            cycle(idle(rng, rng.random() < 0.5), taps)
            continue
        acc = rng.randrange(2)
        first = int(not open_sums[acc] or rng.random() < 0.05)
        last = int(rng.random() < 0.2)
        op = random_op(rng, first, last, acc)
        open_sums[acc] = not last
        cycle(op, taps)

    # drain
    for _ in range(16):
        cycle()
    return cycles


# =============================================================================
# Output
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cycles = build(rng)
    lane = Lane()
    results = []
    for number, (op, taps) in enumerate(cycles):
        lane.load(taps)
        result = lane.step(op) if op else None
        if result is not None:
            acc, tag, re, im = result
            results.append((number << 89) | (acc << 88) | (tag << 80)
                           | ((re & (2**40 - 1)) << 40) | (im & (2**40 - 1)))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as out:
        out.write(f"{len(cycles):032x}\n")
        for op, taps in cycles:
            word = (pack(OP_FIELDS, op) << 38) | pack(TAP_FIELDS, taps)
            out.write(f"{word:032x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as out:
        out.write(f"{len(results):032x}\n")
        for word in results:
            out.write(f"{word:032x}\n")
    print(f"lane vectors: {len(cycles)} cycles, {len(results)} results")


if __name__ == "__main__":
    main()
