#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cases.py               Stimulus and expected memories of the task_user bench
# -----------------------------------------------------------------------------
"""Writes one case of the task_user unit bench as hex files.

The expected values come from model/bfjd_model.py. With --corrupt CHECK one
expected value of that check is changed, so the bench must fail on it.
"""

import argparse
import os
import random
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bfjd_model as model  # noqa: E402

MAGIC = 0x7A5C

CHECKS = ("estimate", "r16", "weight", "channel", "wgt_image", "cov_image",
          "packet", "updated", "dropped")

# =============================================================================
# Cases
# =============================================================================

CASES = {
    "random8": dict(seed=11, users=8, iterations=8),
    "zero_user": dict(seed=12, users=4, iterations=8, zero_users=(2,)),
    "restart": dict(seed=21, users=3, iterations=5, restart_users=(1,)),
    "halves": dict(seed=22, users=2, iterations=6, coarse=True,
                   beam_shift=0x32132123, channel_shift=1),
    "single": dict(seed=13, users=1, iterations=3),
    "full_scale": dict(seed=14, users=2, iterations=8, full_scale=True,
                       beam_shift=0x00000000, channel_shift=0),
    "long_shift": dict(seed=15, users=3, iterations=15, channel_shift=31,
                       beam_shift=0xFEDCBA98),
    "one_step": dict(seed=16, users=8, iterations=1, unit_beams=True),
    "held_weights": dict(seed=17, users=8, iterations=4, tready="held"),
    "abort": dict(seed=18, users=8, iterations=8, abort_cycle=2700),
    "abort_load": dict(seed=19, users=5, iterations=8, abort_cycle=300,
                       slow_source=True),
    "no_users": dict(seed=20, users=0, iterations=8),
}


def estimates_of(rng, full_scale, coarse):
    """One user's (8, 16, 2) 12-bit estimates: a main path plus noise."""
    if full_scale:
        return rng.choice([-2048, 2047], size=(8, 16, 2)).astype(np.int64)
    if coarse:
        # multiples of 32, so that many sums fall exactly halfway
        return 32 * rng.integers(-2, 3, size=(8, 16, 2)).astype(np.int64)
    steering = rng.normal(size=8) + 1j * rng.normal(size=8)
    taps = rng.normal(size=16) + 1j * rng.normal(size=16)
    channel = np.outer(steering, taps)
    channel += 0.4 * (rng.normal(size=(8, 16)) + 1j * rng.normal(size=(8, 16)))
    scale = rng.uniform(50, 1900) / np.abs(channel).max()
    channel *= scale
    h = np.stack([np.round(channel.real), np.round(channel.imag)], axis=-1)
    return np.clip(h, -2048, 2047).astype(np.int64)


def weights_of(rng, unit_beams):
    """Both weight sets, (2, 8 beams, 8 antennas, 2) 10-bit."""
    if unit_beams:
        sets = np.zeros((2, 8, 8, 2), dtype=np.int64)
        for beam in range(8):
            sets[:, beam, beam, 0] = 256
        return sets
    return rng.integers(-511, 512, size=(2, 8, 8, 2)).astype(np.int64)


def beats_of(rng, users, estimates, parity, slow_source):
    """The estimate beats in port order, with beats to be discarded."""
    beats = []

    def beat(gap, last, user, parity_bit, tap, antenna, value):
        tuser = (parity_bit << 10) | (user << 7) | (tap << 3) | antenna
        tdata = (int(value[0]) & 0xFFF) | ((int(value[1]) & 0xFFF) << 12)
        return (gap << 36) | (last << 35) | (tuser << 24) | tdata

    def gap():
        if slow_source:
            return int(rng.integers(2, 6))
        return 0 if rng.random() < 0.8 else int(rng.integers(1, 4))

    for user in range(users):
        # stale beats of the other parity and beats of another user
        for _ in range(int(rng.integers(1, 4))):
            beats.append(beat(gap(), int(rng.integers(0, 2)), int(rng.integers(0, 8)),
                              1 - parity, int(rng.integers(0, 16)), int(rng.integers(0, 8)),
                              rng.integers(-2048, 2048, size=2)))
        other = (user + 1 + int(rng.integers(0, 7))) % 8
        beats.append(beat(gap(), 1, other, parity, 3, 5, rng.integers(-2048, 2048, size=2)))
        order = [(tap, antenna) for tap in range(16) for antenna in range(8)]
        rng.shuffle(order)
        for index, (tap, antenna) in enumerate(order):
            last = int(index == len(order) - 1)
            beats.append(beat(gap(), last, user, parity, tap, antenna,
                              estimates[user][antenna][tap]))
    return beats


# =============================================================================
# Expected memories
# =============================================================================


def build(name, corrupt):
    spec = CASES[name]
    rng = np.random.default_rng(spec["seed"])
    users = spec["users"]
    iterations = spec["iterations"]
    # shifts that leave most effective-channel taps inside 8 bits
    nibbles = rng.integers(6, 14, size=8)
    beam_shift = spec.get("beam_shift", sum(int(n) << (4 * b) for b, n in enumerate(nibbles)))
    channel_shift = spec.get("channel_shift", int(rng.integers(3, 7)))
    select = int(rng.integers(0, 256))
    parity = int(rng.integers(0, 2))
    shifts = [(beam_shift >> (4 * b)) & 15 for b in range(8)]

    estimates = [estimates_of(rng, spec.get("full_scale", False), spec.get("coarse", False))
                 for _ in range(8)]
    for user in spec.get("zero_users", ()):
        estimates[user][:] = 0
    sets = weights_of(rng, spec.get("unit_beams", False))

    # R16 = 1 on diagonal entries 5 and 6 only, and no start weight there:
    # the first step is all zero and restarts at antenna 5, the lower of a tie
    for user in spec.get("restart_users", ()):
        estimates[user][:] = 0
        estimates[user][5][0] = (46, 0)
        estimates[user][6][1] = (0, -46)
        sets[(select >> user) & 1, user, 5:7] = 0
    current = np.stack([sets[(select >> b) & 1, b] for b in range(8)])

    wgt = [int(x) for x in rng.integers(0, 1 << 32, size=256)]
    for s in range(2):
        for beam in range(8):
            for antenna in range(8):
                wgt[model.weight_word(s, beam, antenna)] = model.pack16(sets[s, beam, antenna])
    cov = [int(x) for x in rng.integers(0, 1 << 32, size=512)]
    wgt_init = list(wgt)
    cov_init = list(cov)

    exp_est = [0] * 1024
    exp_r16 = [0] * 512
    exp_wnew = [0] * 64
    exp_g = [0] * 512
    packets = []
    for user in range(min(users, 8)):
        h = estimates[user]
        for antenna in range(8):
            for tap in range(16):
                exp_est[128 * user + 8 * tap + antenna] = model.pack16(h[antenna][tap])
        r16 = model.covariance(h)
        for i in range(8):
            for j in range(8):
                exp_r16[model.cov_word(user, i, j)] = model.pack16(r16[i][j])
        new = model.power_iteration(r16, current[user], iterations)
        for antenna in range(8):
            word = model.pack16(new[antenna])
            exp_wnew[8 * user + antenna] = word
            wgt[model.weight_word(1 - ((select >> user) & 1), user, antenna)] = word
            data = (int(new[antenna][0]) & 0x3FF) | ((int(new[antenna][1]) & 0x3FF) << 10)
            packets.append((int(antenna == 7) << 26) | (user << 23) | (antenna << 20) | data)
        channels = model.effective_channels(h, current, shifts, channel_shift)
        for beam in range(8):
            for tap in range(0, 16, 2):
                word = model.pack_two8(channels[beam][tap], channels[beam][tap + 1])
                cov[model.channel_word(user, beam, tap)] = word
                exp_g[model.channel_word(user, beam, tap)] = word
        for antenna in range(8):
            for tap in range(16):
                wgt[model.estimate_word(antenna, tap)] = model.pack16(h[antenna][tap])

    served = min(users, 8)
    updated = (1 << served) - 1
    dropped = 0
    if spec.get("tready") == "held":
        packets = packets[:8]
        dropped = max(served - 1, 0)

    beats = beats_of(rng, served, estimates, parity, spec.get("slow_source", False))

    # one wrong expected value, for the failure demonstration
    if corrupt == "estimate":
        exp_est[5] ^= 1
    elif corrupt == "r16":
        exp_r16[9] ^= 1 << 16
    elif corrupt == "weight":
        exp_wnew[3] ^= 1
    elif corrupt == "channel":
        exp_g[model.channel_word(0, 1, 2)] ^= 1 << 24
    elif corrupt == "wgt_image":
        wgt[200] ^= 1
    elif corrupt == "cov_image":
        cov[511] ^= 1
    elif corrupt == "packet":
        packets[2] ^= 1
    elif corrupt == "updated":
        updated ^= 1
    elif corrupt == "dropped":
        dropped += 1

    config = [MAGIC, users, iterations, beam_shift, channel_shift, select, parity,
              spec.get("abort_cycle", 0), int(spec.get("tready") == "held"),
              len(beats), updated, dropped, len(packets)]
    return dict(cfg=config, beats=beats, wgt_init=wgt_init, cov_init=cov_init,
                exp_est=exp_est, exp_r16=exp_r16, exp_wnew=exp_wnew, exp_g=exp_g,
                exp_wgt=wgt, exp_cov=cov, exp_packets=packets)


def write(directory, files):
    os.makedirs(directory, exist_ok=True)
    for name, words in files.items():
        with open(os.path.join(directory, name + ".hex"), "w") as f:
            for word in words:
                f.write("%016x\n" % int(word))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("directory")
    parser.add_argument("--corrupt", choices=CHECKS)
    args = parser.parse_args()
    write(args.directory, build(args.case, args.corrupt))


if __name__ == "__main__":
    main()
