#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# release_sweep.py       Bench runs at every release time of a stall
# -----------------------------------------------------------------------------

"""Run one bench binary at every release time of a range and count failures.

A run passes when the binary exits 0 and prints BENCH PASS without BENCH
FAIL or an error. One line per sweep is appended to the summary file, with
the range of DROPPED_SYMBOLS over the passing runs, the failing release
times and each failure's first message. The log of every failing run is
kept.
"""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HELD = re.compile(r"^held field \d+: (\d+) of (\d+) symbols left, (\d+) never left")


def run_one(arguments, release):
    command = [arguments.bench, f"+test={arguments.test}", f"+release={release}",
               f"+cases={arguments.cases}", *arguments.plusarg]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        output = done.stdout + done.stderr
        code = done.returncode
    except subprocess.TimeoutExpired:
        output = f"timeout after {arguments.timeout} s"
        code = None
    lines = output.splitlines()
    passed = (code == 0 and "BENCH PASS" in lines
              and not any(line.startswith("BENCH FAIL") or line.startswith("%Error") for line in lines))
    reason = ""
    if not passed:
        fails = [line for line in lines if line.startswith("BENCH FAIL")]
        reason = fails[0][len("BENCH FAIL "):] if fails else (lines[-1] if lines else f"exit {code}")
    dropped = None
    for line in lines:
        match = HELD.match(line)
        if match:
            dropped = int(match.group(3))
    return release, passed, reason, dropped, output


def ranges(values):
    """Sorted integers as 'a-b' runs, for the summary."""
    parts = []
    for value in sorted(values):
        if parts and value == parts[-1][1] + 1:
            parts[-1][1] = value
        else:
            parts.append([value, value])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", required=True, help="bench binary")
    parser.add_argument("--cases", required=True, help="case folder of the source tree")
    parser.add_argument("--test", required=True, help="bench run, +test=NAME")
    parser.add_argument("--first", type=int, required=True, help="first release time, cycles after its slot start")
    parser.add_argument("--last", type=int, required=True, help="last release time")
    parser.add_argument("--label", required=True, help="revision, for the summary")
    parser.add_argument("--summary", required=True, help="summary file, appended to")
    parser.add_argument("--logs", required=True, help="folder for the logs of failing runs")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=120, help="seconds a run may take")
    parser.add_argument("--plusarg", action="append", default=[], help="more plusargs of every run")
    arguments = parser.parse_args()

    logs = Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    releases = range(arguments.first, arguments.last + 1)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda release: run_one(arguments, release), releases))

    failed = [(release, reason) for release, passed, reason, _, _ in results if not passed]
    for release, passed, _, _, output in results:
        if not passed:
            (logs / f"{arguments.test}_{release}.log").write_text(output)
    drops = [dropped for _, passed, _, dropped, _ in results if passed and dropped is not None]
    drop_text = f"{min(drops)}-{max(drops)}" if drops else "-"

    line = (f"{arguments.label:14s} {arguments.test:12s} {arguments.first:6d} {arguments.last:6d} "
            f"{len(results):5d} {len(failed):6d}  {drop_text}")
    with open(arguments.summary, "a") as summary:
        summary.write(line + "\n")
        if failed:
            summary.write(f"    failed at {ranges(release for release, _ in failed)}\n")
            for reason in sorted({reason for _, reason in failed}):
                count = sum(1 for _, r in failed if r == reason)
                summary.write(f"    {count:4d} x {reason}\n")
    print(line)
    for release, reason in failed[:10]:
        print(f"    release {release}: {reason}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
