#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# late_last_sweep.py     Bench runs with the last user's set completing late
# -----------------------------------------------------------------------------

"""Run the late_last bench run over completion cycles of the last user's set.

Each run offers the last user of slot 2 so that its set completes at a
chosen cycle of the slot, from 24,000 to 25,999, and the bench checks that
every user is served and nothing is dropped or flagged. From each log the
script reads the cycle at which the set completed and the last DF1 symbol's
margin to the solve deadline T + 51,994. It fails when a run fails, when a
log lacks either line, or when some cycle of the required set was not
reached. One summary line per revision is appended to the summary file, and
every run's figures go to a table.
"""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

COMPLETE = re.compile(r"^slot 2 user \d+: offered from T \+ (\d+), set complete at T \+ (\d+)$")
MARGIN = re.compile(r"^slot 2 DF1: symbols leave from T \+ (\d+) to T \+ (\d+), (-?\d+) cycles before the solve deadline")

# The set completes this many cycles after the offer when the block takes
# one beat a cycle (run late_last at +offer=25800 completed at T + 25,929).
OFFER_TO_COMPLETE = 129

FIRST = 24000
LAST = 25999
STEP = 100
TAIL = 64


def targets():
    """Completion cycles: every STEP from FIRST, and each of the last TAIL."""
    wanted = set(range(FIRST, LAST + 1, STEP)) | set(range(LAST + 1 - TAIL, LAST + 1))
    return sorted(wanted)


def run_one(arguments, target):
    offer = target - OFFER_TO_COMPLETE
    command = [arguments.bench, "+test=late_last", f"+offer={offer}", f"+cases={arguments.cases}"]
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
    complete = None
    last_symbol = None
    margin = None
    for line in lines:
        match = COMPLETE.match(line)
        if match:
            complete = int(match.group(2))
        match = MARGIN.match(line)
        if match:
            last_symbol = int(match.group(2))
            margin = int(match.group(3))
    reason = ""
    if not passed:
        fails = [line for line in lines if line.startswith("BENCH FAIL")]
        reason = fails[0][len("BENCH FAIL "):] if fails else (lines[-1] if lines else f"exit {code}")
    elif complete is None or margin is None:
        passed = False
        reason = "no completion or margin line in the log"
    return offer, passed, reason, complete, last_symbol, margin, output


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", required=True, help="bench binary")
    parser.add_argument("--cases", required=True, help="case folder of the source tree")
    parser.add_argument("--label", required=True, help="revision, for the summary")
    parser.add_argument("--summary", required=True, help="summary file, appended to")
    parser.add_argument("--table", required=True, help="table of every run, written")
    parser.add_argument("--logs", required=True, help="folder for the logs of failing runs")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=120, help="seconds a run may take")
    arguments = parser.parse_args()

    logs = Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    wanted = targets()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda target: run_one(arguments, target), wanted))

    failed = []
    with open(arguments.table, "w") as table:
        table.write("offer  complete  last_df1_symbol  margin  outcome\n")
        for offer, passed, reason, complete, last_symbol, margin, output in results:
            table.write(f"{offer:5d}  {complete if complete is not None else '-':>8}  "
                        f"{last_symbol if last_symbol is not None else '-':>15}  "
                        f"{margin if margin is not None else '-':>6}  {'pass' if passed else 'fail: ' + reason}\n")
            if not passed:
                failed.append((offer, reason))
                (logs / f"late_last_{offer}.log").write_text(output)

    reached = {complete for _, passed, _, complete, _, _, _ in results if passed}
    missed = [cycle for cycle in range(LAST + 1 - TAIL, LAST + 1) if cycle not in reached]
    passing = [r for r in results if r[1]]
    margins = [r[5] for r in passing]
    completes = [r[3] for r in passing]
    smallest = min(passing, key=lambda r: r[5]) if passing else None
    line = (f"{arguments.label:14s} late_last {len(results):5d} runs {len(failed):4d} failed  "
            f"complete {min(completes) if completes else '-'} to {max(completes) if completes else '-'}  "
            f"margin {min(margins) if margins else '-'} to {max(margins) if margins else '-'} cycles")
    if smallest:
        line += f"  (smallest at complete T + {smallest[3]}, last DF1 symbol T + {smallest[4]})"
    with open(arguments.summary, "a") as summary:
        summary.write(line + "\n")
        for offer, reason in failed:
            summary.write(f"    offer {offer}: {reason}\n")
        if missed:
            summary.write(f"    completion cycles not reached: {missed}\n")
    print(line)
    for offer, reason in failed[:10]:
        print(f"    offer {offer}: {reason}")
    if missed:
        print(f"    completion cycles not reached: {missed}")
    return 1 if failed or missed or not passing else 0


if __name__ == "__main__":
    sys.exit(main())
