#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_skew.py           Register clock skew against its budget
# ------------------------------------------------------------------------------
"""Check the spread of register clock arrivals of one clock at every corner.

The report is the layout flow's clock_arrivals.rpt, which gives for each clock
and corner the mean, earliest and latest arrival at the clock pins of the
edge-triggered registers (clock gates and macros left out).
"""

import argparse
import re
import sys

LINE = re.compile(
    r"^(?P<clock>\S+)\s+(?P<corner>\S+)\s+registers\s+(?P<count>\d+)\s+mean\s+(?P<mean>-?[\d.]+)"
    r"\s+min\s+(?P<low>-?[\d.]+)\s+max\s+(?P<high>-?[\d.]+)\s+port registers\s+\d+\s+worst offset\s+[\d.]+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--limit-ns", type=float, default=0.7)
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"FAIL clock skew: {error}")
        return 1

    spreads = {}
    for line in lines:
        if not line.strip():
            continue
        found = LINE.match(line)
        if not found:
            print(f"FAIL clock skew: unparsed line in {args.report}: {line}")
            return 1
        if found["clock"] == args.clock:
            spreads[found["corner"]] = (int(found["count"]), float(found["high"]) - float(found["low"]))

    failed = False
    for corner in args.corners:
        if corner not in spreads:
            print(f"FAIL clock skew: no {args.clock} line at corner {corner} in {args.report}")
            failed = True
            continue
        count, spread = spreads[corner]
        verdict = "FAIL" if spread > args.limit_ns or count == 0 else "PASS"
        failed |= verdict == "FAIL"
        print(f"{verdict} clock skew: {args.clock} at {corner}, {count} registers, "
              f"spread {spread:.3f} ns (limit {args.limit_ns:.3f} ns)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
