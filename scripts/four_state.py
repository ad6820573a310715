#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# four_state.py           Four-state RTL run for unknown control outputs
# ------------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL file that stands in for the design's file of the same name")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="simulator command with the file list")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # RTL of the design, with any stand-in files
    design = json.load(open(arguments.design))
    files = [os.path.join(ROOT, path) for path in design["files"]]
    for replacement in arguments.replace:
        name = os.path.basename(replacement)
        matches = [index for index, path in enumerate(files) if os.path.basename(path) == name]
        if len(matches) != 1:
            sys.exit(f"{replacement} replaces no single file of the design")
        files[matches[0]] = os.path.abspath(replacement)
        print(f"{design['files'][matches[0]]} replaced by {replacement}")

    # Models of the kit cells that the RTL instantiates
    cells = os.path.join(work, "cells.v")
    command = [sys.executable, os.path.join(HERE, "liberty_models.py"), "--liberty", arguments.liberty,
               "-o", cells]
    for path in files:
        command += ["--netlist", path]
    subprocess.run(command, check=True)

    with open(os.path.join(work, "files.f"), "w") as out:
        for path in [cells] + [os.path.abspath(model) for model in arguments.model] + files:
            out.write(path + "\n")
        out.write(os.path.join(HERE, "four_state_tb.sv") + "\n")

    # Simulation
    log_path = os.path.join(work, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(arguments.run, shell=True, stdout=log, stderr=subprocess.STDOUT)
    log = open(log_path).read()
    for line in log.splitlines():
        if " unknown in " in line or "FOUR STATE" in line or line.startswith("FIGURE"):
            print(line)
    passed = result.returncode == 0 and "FOUR STATE PASS" in log and "FOUR STATE FAIL" not in log
    if not passed:
        print(f"four-state run failed (exit {result.returncode}), log in {log_path}")
        sys.exit(1)


if __name__ == "__main__":
    main()
