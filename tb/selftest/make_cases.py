#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py           Random stand-in cases for the bench self-test
# -----------------------------------------------------------------------------

"""Writes case folders in the layout that the bench reads, filled with random
numbers. The expected packets and symbols follow the slot pattern of each run
but are not computed; the replaying stand-in of the top sends them back."""

import os
import random
import sys

# slot letters: S synchronize, R served, I idle, r served but played in part
CASES = {
    "workload":    ([8], "SRRRr", {}),
    "fields":      ([5], "SRRRr", {}),
    "fullscale":   ([8], "SRRr", {}),
    "zero_user":   ([4], "SRRr", {}),
    "late":        ([8], "SRRRr", {"late_slot": 2, "on_time": 3}),
    "cfg_reset":   ([6, 12], "SRISRr", {"set_from": 3, "reset_slot": 1}),
    "core_reset":  ([8], "SRSRr", {"core_reset_slot": 1}),
    "first_cycle": ([2], "SRr", {}),
    "wgt_stall":   ([8], "SRRr", {}),
    "idle_parity": ([8], "SIISRr", {}),
}


# the user count that 3 lanes serve
MAX_USERS = 6


def clamp(users):
    users &= 15
    return 1 if users == 0 else min(users, MAX_USERS)


def config_sets(user_counts, rng):
    lines = []
    for users in user_counts:
        words = [users, rng.randint(2, 9), rng.getrandbits(32) & 0x77777777, rng.randint(16, 24)]
        words += [rng.getrandbits(32) for _ in range(8)]
        words += [0, 0, 0, 0]
        lines += ["%08x" % w for w in words]
    return lines


def write_case(folder, name, rng):
    user_counts, pattern, options = CASES[name]
    os.makedirs(folder, exist_ok=True)
    slots = len(pattern)

    chips = ["%040x" % rng.getrandbits(160) for _ in range(slots * 704)]

    estimates = []
    for slot in range(slots):
        for user in range(8):
            for beat in range(128):
                antenna, tap = beat % 8, beat // 8
                user_bits = (slot % 2) << 10 | user << 7 | tap << 3 | antenna
                estimates.append("%09x" % ((beat == 127) << 35 | user_bits << 24 | rng.getrandbits(24)))

    weights = []
    symbols = []
    first_served = True
    for slot, kind in enumerate(pattern):
        if kind not in "Rr":
            if kind == "I":
                first_served = True
            continue
        set_index = 1 if slot >= options.get("set_from", 99) else 0
        users = clamp(user_counts[set_index])
        served = users
        late = False
        if slot == options.get("late_slot"):
            served = options["on_time"]
            late = True
        for user in range(served):
            for antenna in range(8):
                weights.append("%09x" % (slot << 27 | (antenna == 7) << 26 | user << 23 | antenna << 20
                                         | rng.getrandbits(20)))
        flag = first_served or late
        first_served = False
        if kind == "r" or slot == options.get("core_reset_slot"):
            if slot == options.get("core_reset_slot"):
                first_served = True
            continue
        for field in range(2):
            for symbol in range(21, -1, -1):
                for user in range(users):
                    last = symbol == 0 and user == users - 1
                    user_bits = flag << 9 | field << 8 | user << 5 | symbol
                    symbols.append("%013x" % (slot << 43 | last << 42 | user_bits << 32 | rng.getrandbits(32)))

    files = {
        "config.hex": config_sets(user_counts, rng),
        "chips.hex": chips,
        "estimates.hex": estimates,
        "weights.hex": weights,
        "symbols.hex": symbols,
        "sizes.hex": ["%08x" % slots, "%08x" % len(weights), "%08x" % len(symbols)],
        "status.hex": ["10c00000000"],
    }
    for file_name, lines in files.items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "build/tb_selftest/cases"
    rng = random.Random(7)
    for name in CASES:
        write_case(os.path.join(root, name), name, rng)


if __name__ == "__main__":
    main()
