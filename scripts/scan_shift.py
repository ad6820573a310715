#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py           Shift simulation through every scan chain
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


# ==============================================================================
# Chain list
# ==============================================================================

def read_chains(path):
    chains = []
    with open(path) as text:
        for line in text:
            if line.startswith("chain "):
                fields = line.split()
                number, length = int(fields[1]), int(fields[3])
                if fields[4] != f"scan_in[{number}]" or fields[5] != f"scan_out[{number}]":
                    sys.exit(f"chain {number} does not run from scan_in[{number}] to scan_out[{number}]")
                chains.append({"number": number, "clock": fields[2], "length": length, "flops": []})
            elif line.strip():
                chains[-1]["flops"].append(line.strip())
    for index, chain in enumerate(chains):
        if chain["number"] != index:
            sys.exit(f"chain {chain['number']} listed in place of chain {index}")
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"chain {index}: {len(chain['flops'])} flops listed for a length of {chain['length']}")
    return chains


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ==============================================================================
# Swapped links for the bad case
# ==============================================================================

def instance_pattern(name):
    escaped = re.escape(name)
    return re.compile(r"^(\s*\S+\s+)(\\" + escaped + r" |" + escaped + r"\s)")


def swap_links(netlist, output, chains, case_path):
    """Exchanges the scan-data nets of two flops named by chain and position."""
    with open(case_path) as text:
        words = [line.split() for line in text if line.strip() and not line.startswith("#")]
    chain, first, second = (int(word) for word in words[0])
    names = [chains[chain]["flops"][first], chains[chain]["flops"][second]]

    lines = open(netlist).read().split("\n")
    pins = []
    for name in names:
        pattern = instance_pattern(name)
        start = next((row for row, line in enumerate(lines) if pattern.match(line)), None)
        if start is None:
            sys.exit(f"flop {name} not found in {netlist}")
        row = start
        while ".SCD(" not in lines[row]:
            if lines[row].rstrip().endswith(");") and row > start:
                sys.exit(f"flop {name} has no scan-data pin")
            row += 1
        pins.append((row, re.search(r"\.SCD\(([^)]*)\)", lines[row]).group(1)))

    (row_a, net_a), (row_b, net_b) = pins
    lines[row_a] = lines[row_a].replace(f".SCD({net_a})", f".SCD({net_b})")
    lines[row_b] = lines[row_b].replace(f".SCD({net_b})", f".SCD({net_a})")
    with open(output, "w") as out:
        out.write("\n".join(lines))
    print(f"chain {chain}: scan data of positions {first} and {second} swapped "
          f"({net_a.strip()} and {net_b.strip()})")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="simulator command with the file list")
    parser.add_argument("--swap-links", help="case naming two links to exchange")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    chains = read_chains(arguments.chains)

    netlist = os.path.abspath(arguments.netlist)
    if arguments.swap_links:
        netlist = os.path.join(work, "netlist.v")
        swap_links(arguments.netlist, netlist, chains, arguments.swap_links)

    # Cell models
    cells = os.path.join(work, "cells.v")
    subprocess.run([sys.executable, os.path.join(HERE, "liberty_models.py"), "--liberty",
                    arguments.liberty, "--netlist", netlist, "-o", cells], check=True)

    # Chain lengths for the testbench
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    with open(os.path.join(work, "scan_chains.svh"), "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int LENGTH [{len(chains)}] = '{{{lengths}}};\n")

    # Every listed flop by name, for the order check
    with open(os.path.join(work, "scan_flops.svh"), "w") as out:
        out.write("task automatic peek_flops(int cycle);\n")
        for chain in chains:
            for position, name in enumerate(chain["flops"], start=1):
                out.write(f"  observe(cycle, {chain['number']}, {position}, dut.{verilog_name(name)}.Q);\n")
        out.write("endtask\n")

    with open(os.path.join(work, "files.f"), "w") as out:
        out.write(f"+incdir+{work}\n")
        for path in [cells] + [os.path.abspath(model) for model in arguments.model]:
            out.write(path + "\n")
        out.write(netlist + "\n")
        out.write(os.path.join(HERE, "scan_shift_tb.sv") + "\n")

    # Simulation
    log_path = os.path.join(work, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(arguments.run, shell=True, stdout=log, stderr=subprocess.STDOUT)
    log = open(log_path).read()
    for line in log.splitlines():
        if line.startswith("chain ") or "SCAN SHIFT" in line or line.startswith("FIGURE"):
            print(line)
    passed = result.returncode == 0 and "SCAN SHIFT PASS" in log and "SCAN SHIFT FAIL" not in log
    if not passed:
        print(f"scan shift failed (exit {result.returncode}), log in {log_path}")
        sys.exit(1)


if __name__ == "__main__":
    main()
