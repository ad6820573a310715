#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# diagonal_slack.py       Setup slack kept where the diagonal is loaded
# ------------------------------------------------------------------------------
"""Check that the stage loading the diagonal keeps its setup slack.

The report is one line from the routed layout at the slow corner: the
Cholesky task's load of the diagonal (flow/diagonal_slack.tcl, stage
"diagonal load") or the lanes' accumulator operand where the second change
inserts its term (flow/noise_start_slack.tcl, stage "lane operand"), with
the number of pins read and their worst setup slack.

A miss whose key stands in the pending list is reported as open and does not
fail, and a key listed there for a check that passes fails, so that the list
is kept true.
"""

import argparse
import re
import sys

LINE = re.compile(r"^(?P<stage>[a-z ]+?)\s+pins\s+(?P<pins>\d+)(?:\s+inserted\s+(?P<inserted>\d+))?"
                  r"\s+worst setup slack\s+(?P<slack>-?[\d.]+) ns at (?P<corner>\S+)\s+pin\s+(?P<pin>\S+)$")


def pending_keys(path):
    keys = set()
    for line in open(path).read().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--stage", default="diagonal load")
    parser.add_argument("--min-ns", type=float, default=3.0)
    parser.add_argument("--pins", type=int, default=48)
    parser.add_argument("--inserted", type=int, help="pins that must be on the change's inserted gates")
    parser.add_argument("--pending", help="pending list that may hold this check's key")
    parser.add_argument("--key", help="this check's key in the pending list")
    args = parser.parse_args()
    if bool(args.pending) != bool(args.key):
        parser.error("--pending and --key go together")
    stage = args.stage

    try:
        lines = [line for line in open(args.report).read().splitlines() if line.strip()]
    except OSError as error:
        print(f"FAIL {stage}: {error}")
        return 1
    match = LINE.match(lines[0]) if len(lines) == 1 else None
    if not match or match["stage"] != stage:
        print(f"FAIL {stage}: {args.report} does not hold exactly one {stage} line")
        return 1
    pins, slack = int(match["pins"]), float(match["slack"])
    if pins != args.pins:
        print(f"FAIL {stage}: {pins} pins found, {args.pins} expected")
        return 1
    if args.inserted is not None:
        inserted = int(match["inserted"] or 0)
        if inserted != args.inserted:
            print(f"FAIL {stage}: {inserted} pins on inserted gates, {args.inserted} expected")
            return 1

    passed = slack >= args.min_ns
    text = (f"{stage}: worst setup slack {slack:.3f} ns at {match['corner']} over {pins} pins "
            f"(at least {args.min_ns:.3f} ns), at {match['pin']}")
    listed = False
    if args.pending:
        try:
            listed = args.key in pending_keys(args.pending)
        except OSError as error:
            print(f"FAIL {stage}: {error}")
            return 1
    if passed and listed:
        print(f"FAIL {text}; {args.key} is still listed in {args.pending}")
        return 1
    if not passed and listed:
        print(f"OPEN {text}; listed in {args.pending} as {args.key}")
        return 0
    print(f"{'PASS' if passed else 'FAIL'} {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
