#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_baseline.py       Workload power by group, unit and clock gate
# ------------------------------------------------------------------------------
"""Break a sign-off power run down by group, unit and clock gate.

Each folder is the output of a sign-off run with the power check.  The
per-instance power is sign-off's own (power/instances.tsv), grouped as
sign-off groups it (power/clocks.log), and every macro instance adds the
fixed figure of the limits file.  A missing file, an unparsed line or a
total more than 0.5% away from report.json stops the script.
"""

import argparse
import json
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict

TOLERANCE = 0.005
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap)_")
CLOCK_PIN = {"CLK", "clk0", "clk1"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


class Failure(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def unparsed(path, number, line):
    raise Failure(f"unparsed line {number} of {path}: {line[:120]}")


# ==============================================================================
# Sign-off outputs
# ==============================================================================

def read_report(folder):
    path = f"{folder}/report.json"
    try:
        report = json.loads("\n".join(read_lines(path)))
        figures = report["figures"]
        return report["name"], {key: float(figures[key]) for key in figures}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path} holds no power figures ({error})")


def read_macro_mw(limits_dir, name):
    path = f"{limits_dir}/{name}.limits.toml"
    try:
        with open(path, "rb") as handle:
            return dict(tomllib.load(handle)["power"]["macro_mw"])
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise Failure(f"no [power] macro_mw in {path} ({error})")


def read_instances(folder):
    path = f"{folder}/power/instances.tsv"
    lines = read_lines(path)
    if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        raise Failure(f"{path} has no header line")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            unparsed(path, number, line)
        if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            unparsed(path, number, line)
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    return instances


def read_groups(folder):
    path = f"{folder}/power/clocks.log"
    groups, clocks, finished = {}, {}, False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("clock", "sequential"):
            groups[fields[2]] = fields[1]
        elif len(fields) == 4 and fields[0] == "CLOCK":
            clocks[fields[1]] = float(fields[2])
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            unparsed(path, number, line)
    if not finished or not clocks:
        raise Failure(f"{path} did not finish or names no clock")
    return groups, clocks


def read_activity(folder):
    """{pin: (transitions per second, fraction of time high)}"""
    path = f"{folder}/activity/activity.tcl"
    activity, tail = {}, False
    for number, line in enumerate(read_lines(path), 1):
        found = ACTIVITY.match(line)
        if found and not tail:
            activity[found[1].replace("\\", "")] = (float(found[2]), float(found[3]))
        elif line.startswith("foreach") or tail and not found:
            tail = True
        else:
            unparsed(path, number, line)
    if not tail:
        raise Failure(f"{path} has no closing loop that applies the activity")
    return activity


def read_netlist(folder):
    """Cells, net drivers and net loads of the final netlist."""
    path = f"{folder}/layout/final.v"
    text = "\n".join(read_lines(path))
    cells, pins, drivers, loads = {}, {}, {}, defaultdict(list)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "wire"):
            continue
        found = INSTANCE.match(statement)
        if not found or not found[1].startswith("sky130"):
            unparsed(path, "?", " ".join(statement.split()))
        name = found[2].lstrip("\\")
        cells[name] = found[1]
        pins[name] = {}
        for pin, value in CONNECTION.findall(found[3]):
            nets = [net.strip().lstrip("\\").strip() for net in value.strip("{}").split(",")]
            pins[name][pin] = nets[0]
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append(name)
    return cells, pins, drivers, loads


# ==============================================================================
# Analysis
# ==============================================================================

def clock_pin_energy(flops, instances, activity):
    """Internal energy per clock transition of each flop cell, from its quiet flops."""
    samples = defaultdict(list)
    for name in flops:
        cell, internal = instances[name][0], instances[name][1]
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        data = activity.get(f"{name}.Q", (0.0, 0.0))[0]
        if clock > 0 and data < 1e-3 * clock:
            samples[cell].append(internal / clock)
    return {cell: statistics.median(values) for cell, values in samples.items()}


def clock_root(name, cells, pins, drivers, memo):
    """(root port, first gate above, level) of a clock cell or flop clock pin."""
    if name in memo:
        return memo[name]
    pin = "CLK" if "CLK" in pins[name] else "A"
    net = pins[name].get(pin, "")
    driver = drivers.get(net)
    if driver is None:
        result = (net, None, 0)
    else:
        root, gate, level = clock_root(driver, cells, pins, drivers, memo)
        if gate is None and "dlclkp" in cells[driver]:
            gate = driver
        result = (root, gate, level + 1)
    memo[name] = result
    return result


def units_below(name, pins, loads, units, memo):
    """Units that an instance without a unit name drives, through others alike."""
    if name in units:
        return {units[name]}
    if name in memo:
        return memo[name]
    memo[name] = set()
    found = set()
    for pin, net in pins[name].items():
        if pin in OUTPUT_PINS:
            for load in loads.get(net, []):
                found |= units_below(load, pins, loads, units, memo)
    memo[name] = found
    return found


def unit_name(instance):
    return instance.split(".")[0] if "." in instance else None


def analyse(folder, limits_dir):
    name, figures = read_report(folder)
    macro_mw = read_macro_mw(limits_dir, name)
    instances = read_instances(folder)
    groups, clocks = read_groups(folder)
    activity = read_activity(folder)
    cells, pins, drivers, loads = read_netlist(folder)

    logical = {key for key, value in instances.items() if not PHYSICAL.search(value[0])}
    if logical != set(cells):
        raise Failure(f"{folder}: the netlist and instances.tsv name different cells "
                      f"({len(set(cells) - logical)} and {len(logical - set(cells))} unmatched)")

    # Groups as sign-off forms them
    group_of = {}
    for key, (cell, *_) in instances.items():
        group_of[key] = "macro" if cell in macro_mw else groups.get(key, "combinational")
    sums = defaultdict(lambda: [0.0, 0.0, 0.0])
    for key, (cell, *power) in instances.items():
        for index in range(3):
            sums[group_of[key]][index] += power[index]
    fixed = sum(macro_mw[cell] for cell, *_ in instances.values() if cell in macro_mw)
    total = sum(map(sum, sums.values())) + fixed
    checks = [("power_mw", total), ("internal_power_mw", sum(s[0] for s in sums.values())),
              ("switching_power_mw", sum(s[1] for s in sums.values())),
              ("leakage_power_mw", sum(s[2] for s in sums.values())),
              ("macro_power_mw", sum(sums["macro"]) + fixed)]
    checks += [(f"{group}_power_mw", sum(sums[group])) for group in ("clock", "sequential", "combinational")]
    for key, value in checks:
        if key not in figures or abs(value - figures[key]) > TOLERANCE * figures[key]:
            raise Failure(f"{folder}: {key} sums to {value:.3f} mW, report.json gives "
                          f"{figures.get(key, float('nan')):.3f} mW")

    # Flop clock pins
    flops = [key for key, group in group_of.items() if group == "sequential"]
    energy = clock_pin_energy(flops, instances, activity)
    clock_pins = {}
    for key in flops:
        cell, internal = instances[key][0], instances[key][1]
        if cell not in energy:
            raise Failure(f"{folder}: no quiet flop of {cell} to separate its clock pin power")
        clock_pins[key] = min(internal, energy[cell] * activity.get(f"{key}.CLK", (0.0, 0.0))[0])

    # Clock tree and gates
    memo = {}
    roots = {key: clock_root(key, cells, pins, drivers, memo) for key in flops}
    tree = {key: clock_root(key, cells, pins, drivers, memo) for key in group_of if group_of[key] == "clock"}
    leaves = {drivers.get(pins[key]["CLK"]) for key in flops}

    # Units
    units = {key: unit_name(key) for key in cells if unit_name(key)}
    attributed, memo = {}, {}
    for key in cells:
        below = units_below(key, pins, loads, units, memo)
        attributed[key] = below.pop() if len(below) == 1 else "(shared)"

    return dict(name=name, figures=figures, instances=instances, group_of=group_of, sums=sums,
                fixed=fixed, total=total, macro_mw=macro_mw, clocks=clocks, activity=activity,
                cells=cells, clock_pins=clock_pins, energy=energy, roots=roots, tree=tree, leaves=leaves,
                attributed=attributed)


# ==============================================================================
# Tables
# ==============================================================================

def print_groups(run):
    sums, pins = run["sums"], run["clock_pins"]
    print(f"Power by group, mW ({run['name']}, tt, workload of {run['figures']['workload_ns'] / 1e3:.1f} us)")
    print(f"  {'group':28s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'fixed':>9s} {'total':>9s}")
    rows = [(group, *sums[group], 0.0) for group in ("clock", "sequential", "combinational")]
    rows.append(("macro", *sums["macro"], run["fixed"]))
    for label, internal, switching, leakage, fixed in rows:
        print(f"  {label:28s} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {fixed:9.3f} "
              f"{internal + switching + leakage + fixed:9.3f}")
    columns = [sum(row[index] for row in rows) for index in range(1, 5)]
    print(f"  {'total':28s} {columns[0]:9.3f} {columns[1]:9.3f} {columns[2]:9.3f} {columns[3]:9.3f} "
          f"{run['total']:9.3f}   report.json {run['figures']['power_mw']:.3f}")
    flop_pins = sum(pins.values())
    macro_clock = sums["macro"][0]
    print("  clock network, with the clock pins' internal power moved out of the other groups:")
    print(f"  {'  buffers, inverters, gates':28s} {sum(sums['clock']):9.3f}")
    print(f"  {'  flop clock pins':28s} {flop_pins:9.3f}   of sequential internal {sums['sequential'][0]:.3f}")
    print(f"  {'  macro clock pins (Liberty)':28s} {macro_clock:9.3f}   clk0 and clk1, whatever the enables")
    print(f"  {'  clock network':28s} {sum(sums['clock']) + flop_pins + macro_clock:9.3f}")
    energy = ", ".join(f"{cell.split('__')[1]} {value * 1e12:.1f}" for cell, value in sorted(run["energy"].items()))
    print(f"  flop clock pin energy, fJ per clock transition: {energy}")
    print()


def print_units(run):
    rows = defaultdict(lambda: Counter())
    core_period = run["clocks"]["core_clk"]
    for key, (cell, *power) in run["instances"].items():
        row = rows[run["attributed"].get(key, "(fill and taps)")]
        group = run["group_of"][key]
        row["cells"] += 1
        row[group] += sum(power) + (run["macro_mw"].get(cell, 0.0))
        if group == "sequential" and run["roots"][key][0] == "core_clk":
            row["flops"] += 1
            if run["roots"][key][1] is None:
                row["ungated"] += 1
                row["ungated_pins"] += run["clock_pins"][key]
                row["toggles"] += run["activity"].get(f"{key}.Q", (0.0, 0.0))[0] * core_period / 2
    print(f"Power by unit, mW ({run['name']}); cells without a unit name go to the one unit they drive")
    print(f"  {'unit':18s} {'cells':>6s} {'clock':>8s} {'seq':>8s} {'comb':>8s} {'macro':>8s} {'total':>8s}"
          f" {'flops':>6s} {'ungated':>7s} {'pins mW':>8s} {'loads':>6s}")
    order = sorted(rows, key=lambda unit: -sum(rows[unit][g] for g in ("clock", "sequential", "combinational", "macro")))
    for unit in order:
        row = rows[unit]
        total = sum(row[g] for g in ("clock", "sequential", "combinational", "macro"))
        loads = f"{row['toggles'] / row['ungated']:.3f}" if row["ungated"] else "-"
        print(f"  {unit:18s} {row['cells']:6d} {row['clock']:8.3f} {row['sequential']:8.3f} "
              f"{row['combinational']:8.3f} {row['macro']:8.3f} {total:8.3f} {row['flops']:6d} "
              f"{row['ungated']:7d} {row['ungated_pins']:8.3f} {loads:>6s}")
    print("  flops, ungated: core_clk flops, those with no clock gate above them; pins mW: their clock")
    print("  pins' internal power; loads: their mean Q transitions per cycle")
    print()


def print_gates(run):
    activity, roots, pins = run["activity"], run["roots"], run["clock_pins"]
    core = [key for key in roots if roots[key][0] == "core_clk"]
    behind = Counter(roots[key][1] for key in core)
    gated = len(core) - behind[None]
    print(f"Clock gates ({run['name']}): {gated} of {len(core)} core_clk flops "
          f"({100.0 * gated / len(core):.1f}%) are behind a gate")
    print(f"  {'gate':26s} {'cell':14s} {'flops':>6s} {'duty':>7s} {'GCLK/CLK':>8s} {'tree mW':>8s} {'pins mW':>8s}")
    for gate in sorted(key for key in behind if key):
        cell = run["cells"][gate].split("__")[1]
        enable = activity.get(f"{gate}.GATE")
        clock = activity.get(f"{gate}.CLK")
        gclk = activity.get(f"{gate}.GCLK")
        if not enable or not clock or not gclk or clock[0] == 0:
            raise Failure(f"no activity on the pins of clock gate {gate}")
        tree = sum(sum(run["instances"][key][1:]) for key, root in run["tree"].items()
                   if root[1] == gate or key == gate)
        flop_pins = sum(pins[key] for key in core if roots[key][1] == gate)
        print(f"  {gate:26s} {cell:14s} {behind[gate]:6d} {enable[1]:7.4f} {gclk[0] / clock[0]:8.4f} "
              f"{tree:8.3f} {flop_pins:8.3f}")
    ungated_pins = sum(pins[key] for key in core if roots[key][1] is None)
    print(f"  {'(no gate)':26s} {'':14s} {behind[None]:6d} {'1':>7s} {'1':>8s} {'':>8s} {ungated_pins:8.3f}")
    print("  duty: fraction of the workload's time that GATE is high, from the activity annotation;")
    print("  GCLK/CLK: gated clock transitions over core_clk transitions, the fraction of cycles passed")
    print()


def print_tree(run):
    print(f"Clock tree by level from the port ({run['name']}), buffers, inverters and gates")
    for clock in sorted(run["clocks"]):
        levels = defaultdict(lambda: [0, 0.0])
        kinds = defaultdict(lambda: [0, 0.0])
        for key, (root, gate, level) in run["tree"].items():
            if root == clock:
                power = sum(run["instances"][key][1:])
                levels[level + 1][0] += 1
                levels[level + 1][1] += power
                kinds["leaf" if key in run["leaves"] else "inner"][0] += 1
                kinds["leaf" if key in run["leaves"] else "inner"][1] += power
        depths = [level for root, gate, level in run["roots"].values() if root == clock]
        line = " ".join(f"{level}:{levels[level][0]}/{levels[level][1]:.2f}" for level in sorted(levels))
        print(f"  {clock}: {len(depths)} flops, {min(depths)} to {max(depths)} cells deep; level:cells/mW")
        print(f"    {line}")
        print(f"    cells driving flops {kinds['leaf'][0]} ({kinds['leaf'][1]:.3f} mW), "
              f"the others {kinds['inner'][0]} ({kinds['inner'][1]:.3f} mW)")
    print()


def print_macros(run):
    activity = run["activity"]
    print(f"Macros ({run['name']}); Liberty power does not depend on the enables, fixed is the limits file's")
    print(f"  {'macro':28s} {'Liberty':>8s} {'fixed':>6s} {'enabled':>8s} {'writes':>7s} {'clk1 MHz':>8s}")
    for key, (cell, *power) in sorted(run["instances"].items()):
        if cell not in run["macro_mw"]:
            continue
        select = activity.get(f"{key}.csb0")
        write = activity.get(f"{key}.web0")
        clock1 = activity.get(f"{key}.clk1")
        if not select or not write or not clock1:
            raise Failure(f"no activity on csb0, web0 or clk1 of {key}")
        print(f"  {key:28s} {sum(power):8.3f} {run['macro_mw'][cell]:6.1f} {1 - select[1]:8.4f} "
              f"{1 - write[1]:7.4f} {clock1[0] / 2e6:8.1f}")
    print("  enabled and writes: fraction of time that csb0 and web0 (active low) are asserted")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--limits-dir", default="signoff")
    args = parser.parse_args()

    try:
        for folder in args.folders:
            run = analyse(folder, args.limits_dir)
            print_groups(run)
            print_units(run)
            print_gates(run)
            print_tree(run)
            print_macros(run)
            print(f"PASS power baseline: {run['name']} sums to {run['total']:.3f} mW, "
                  f"report.json {run['figures']['power_mw']:.3f} mW")
            print()
    except Failure as failure:
        print(f"FAIL power baseline: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
