#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# diagonal_slack.py       Setup slack kept at the diagonal load stage
# ------------------------------------------------------------------------------
"""Check that the stage loading the diagonal accumulator keeps its setup slack.

The report is written by flow/diagonal_slack.tcl from the routed layout at the
slow corner: one line with the number of a_re operand pins of the Cholesky
task's lane operations and their worst setup slack.
"""

import argparse
import re
import sys

LINE = re.compile(r"^diagonal load\s+pins\s+(\d+)\s+worst setup slack\s+(-?[\d.]+) ns at (\S+)\s+pin\s+(\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--min-ns", type=float, default=3.0)
    parser.add_argument("--pins", type=int, default=48)
    args = parser.parse_args()

    try:
        lines = [line for line in open(args.report).read().splitlines() if line.strip()]
    except OSError as error:
        print(f"FAIL diagonal load: {error}")
        return 1
    if len(lines) != 1 or not LINE.match(lines[0]):
        print(f"FAIL diagonal load: {args.report} does not hold exactly one report line")
        return 1
    pins, slack, corner, pin = LINE.match(lines[0]).groups()
    pins, slack = int(pins), float(slack)
    if pins != args.pins:
        print(f"FAIL diagonal load: {pins} pins found, {args.pins} expected")
        return 1
    verdict = "PASS" if slack >= args.min_ns else "FAIL"
    print(f"{verdict} diagonal load: worst setup slack {slack:.3f} ns at {corner} over {pins} pins "
          f"(at least {args.min_ns:.3f} ns), at {pin}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
