#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py      Floorplan and scan targets of a placed layout
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import math
import os
import re
import sys

# ==============================================================================
# Targets the layout is held to
# ==============================================================================

UTILIZATION_PCT = 45.0
UTILIZATION_TOLERANCE_PCT = 1.5
WIDTH_OVER_HEIGHT = 3.5
ASPECT_TOLERANCE = 0.05
NORTH_MARGIN_MIN_UM = 10.0
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_PIN_LAYER = "met5"
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def fail(problems, text):
    problems.append(text)


# ==============================================================================
# Settings
# ==============================================================================

def read_settings(folder):
    """Values of the plain 'set NAME VALUE' lines of the stage settings."""
    values = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".tcl"):
            continue
        lines = open(os.path.join(folder, name)).read().splitlines()
        index = 0
        while index < len(lines):
            match = re.match(r"set\s+(\w+)\s+(.*)$", lines[index])
            index += 1
            if not match:
                continue
            value = match.group(2)
            while value.count("{") > value.count("}"):
                value += "\n" + lines[index]
                index += 1
            values[match.group(1)] = value.strip()
    return values


def tcl_list(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    words = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", text):
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def number(settings, name):
    return float(settings[name])


# ==============================================================================
# LEF and DEF
# ==============================================================================

def read_lef_sizes(paths):
    """Sizes of macros and sites, by name."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path):
    layout = {"components": {}, "pins": {}, "blockages": [], "rows": [], "routed_layers": set(),
              "net_of": {}, "members": {}}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
            layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            count = int(words[words.index("DO") + 1])
            layout["rows"].append((float(words[3]), float(words[4]), words[2], count))
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and len(words) == 3:
            section = words[0]
            statement = ""
            continue
        elif words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            name, master = re.match(r"- (\S+) (\S+)", text).groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            layout["components"][name] = {
                "master": master, "status": place.group(1) if place else "UNPLACED",
                "x": float(place.group(2)) if place else 0.0, "y": float(place.group(3)) if place else 0.0,
                "orient": place.group(4) if place else "N"}
        elif section == "PINS":
            name = re.match(r"- (\S+)", text).group(1)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\S+)", text)
            layout["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(2)) if place else None,
                "y": float(place.group(3)) if place else None,
                "use": use.group(1) if use else "SIGNAL"}
        elif section == "BLOCKAGES":
            match = re.search(r"- PLACEMENT( \+ SOFT)?.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                box = tuple(float(match.group(index)) for index in range(2, 6))
                layout["blockages"].append(("soft" if match.group(1) else "hard", box))
        elif section == "NETS":
            net = re.match(r"- (\S+)", text).group(1)
            members = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            layout["members"][net] = members
            for member in members:
                layout["net_of"][member] = net
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
                layout["routed_layers"].add(layer)
    return layout


def unescape(name):
    return name.replace("\\", "")


# ==============================================================================
# Checks
# ==============================================================================

def core_box(layout, sizes, settings):
    """The core from the rows, up to the macros' top edges where rows stop below them."""
    dbu = layout["dbu"]
    rows = layout["rows"]
    if not rows:
        return None
    llx = min(x for x, y, site, count in rows) / dbu
    lly = min(y for x, y, site, count in rows) / dbu
    urx = max(x / dbu + count * sizes[site][0] for x, y, site, count in rows)
    ury = max(y / dbu + sizes[site][1] for x, y, site, count in rows)
    for component in layout["components"].values():
        if component["master"] in settings["macro_masters"]:
            ury = max(ury, component["y"] / dbu + sizes[component["master"]][1])
    return (llx, lly, urx, ury)


def check_outline(problems, layout, core):
    width = core[2] - core[0]
    height = core[3] - core[1]
    ratio = width / height
    if abs(ratio / WIDTH_OVER_HEIGHT - 1) > ASPECT_TOLERANCE:
        fail(problems, f"outline: core width over height is {ratio:.3f}, target {WIDTH_OVER_HEIGHT} "
                       f"within {ASPECT_TOLERANCE:.0%}")
    die = tuple(value / layout["dbu"] for value in layout["die"])
    if die[3] - core[3] < NORTH_MARGIN_MIN_UM - 1e-6:
        fail(problems, f"outline: {die[3] - core[3]:.2f} um north of the macros, at least "
                       f"{NORTH_MARGIN_MIN_UM} needed for their port-1 pins")


def check_utilization(problems, layout, sizes, core, settings):
    area = 0.0
    for component in layout["components"].values():
        master = component["master"]
        if master == settings["TAP_CELL_NAME"]:
            continue
        if master not in sizes:
            fail(problems, f"utilization: no LEF size for {master}")
            continue
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100 * area / core_area
    if abs(percent - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        fail(problems, f"utilization: cells and macros fill {percent:.1f}% of the core at the start, "
                       f"target {UTILIZATION_PCT}% within {UTILIZATION_TOLERANCE_PCT}")
    return percent


def check_macros(problems, layout, sizes, core, settings):
    dbu = layout["dbu"]
    row = tcl_list(settings["MACRO_ROW"])
    names, orients = row[0::2], row[1::2]
    found = []
    for name, component in layout["components"].items():
        if component["master"] in settings["macro_masters"]:
            found.append((component["x"] / dbu, name, component))
    found.sort()
    if len(found) != len(names):
        fail(problems, f"macros: {len(found)} in the layout, {len(names)} in the row")
        return []
    placed = []
    for (x, name, component), wanted, orient in zip(found, names, orients):
        plain = unescape(name)
        if not re.search(rf"(^|\.){re.escape(wanted)}(\.|$)", plain):
            fail(problems, f"macros: {plain} stands where the row has {wanted}")
        actual = ORIENTATIONS.get(component["orient"], component["orient"])
        if actual != orient:
            fail(problems, f"macros: {plain} is {actual}, the row wants {orient}")
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            fail(problems, f"macros: {plain} is {component['status']}, not fixed")
        width, height = sizes[component["master"]]
        top = component["y"] / dbu + height
        if abs(top - core[3]) > 0.005:
            fail(problems, f"macros: {plain} top edge at {top:.3f}, the core top at {core[3]:.3f}")
        residue = math.fmod(top, number(settings, "MACRO_TOP_GRID"))
        if abs(residue - number(settings, "MACRO_TOP_OFFSET")) > number(settings, "MACRO_TOP_TOLERANCE") + 1e-6:
            fail(problems, f"macros: {plain} top edge {residue:.2f} um above the {settings['MACRO_TOP_GRID']} um grid")
        placed.append((wanted, orient, x, x + width, component["y"] / dbu))
    return placed


def check_gaps(problems, layout, placed, core, settings):
    """Port-0 gaps, tie gaps and ends, and the blockages over them."""
    dbu = layout["dbu"]
    blockages = [(kind, tuple(value / dbu for value in box)) for kind, box in layout["blockages"]]
    stretches = []
    left, floor = core[0], 0.0
    for index, (name, orient, x0, x1, bottom) in enumerate(placed):
        kind = "end" if index == 0 else (
            "port" if placed[index - 1][1] == "MY" and orient == "R0" else "tie")
        stretches.append((kind, left, x0, max(floor, bottom)))
        left, floor = x1, bottom
    if placed:
        stretches.append(("end", left, core[2], floor))
    narrow = number(settings, "NARROW_GAP")
    for kind, x0, x1, bottom in stretches:
        width = x1 - x0
        if kind == "port" and abs(width - number(settings, "PORT_GAP")) > 1.0:
            fail(problems, f"gaps: port-0 gap at x {x0:.1f} is {width:.1f} um, target {settings['PORT_GAP']}")
        if kind == "tie" and abs(width - number(settings, "TIE_GAP")) > 1.0:
            fail(problems, f"gaps: tie gap at x {x0:.1f} is {width:.1f} um, target {settings['TIE_GAP']}")
        if kind == "end" and width < number(settings, "END_GAP") - 0.5:
            fail(problems, f"gaps: row end at x {x0:.1f} is {width:.1f} um, at least {settings['END_GAP']}")
        wanted = "hard" if width < narrow else "soft"
        if kind == "end" and width >= narrow:
            continue
        covered = any(kind_found == wanted and box[0] <= x0 + 0.01 and box[2] >= x1 - 0.01
                      and box[1] <= bottom and box[3] >= core[3] - 0.01
                      for kind_found, box in blockages)
        if not covered:
            fail(problems, f"gaps: the {kind} gap at x {x0:.1f} to {x1:.1f} has no {wanted} placement blockage")


def edge_of(pin, die):
    distances = {"west": abs(pin["x"] - die[0]), "east": abs(die[2] - pin["x"]),
                 "south": abs(pin["y"] - die[1]), "north": abs(die[3] - pin["y"])}
    return min(distances, key=distances.get)


def check_pins(problems, layout, placed, core, settings):
    dbu = layout["dbu"]
    die = tuple(value / dbu for value in layout["die"])
    sides = dict(zip(tcl_list(settings["PIN_SIDES"])[0::2],
                     [tcl_list(value) for value in tcl_list(settings["PIN_SIDES"])[1::2]]))
    names = [entry[0] for entry in placed]
    north_span = None
    if settings.get("NORTH_PIN_GAP") in names:
        index = names.index(settings["NORTH_PIN_GAP"])
        middle = (placed[index - 1][3] + placed[index][2]) / 2 if index else None
        if middle is not None:
            half = number(settings, "NORTH_PIN_SPAN") / 2
            north_span = (middle - half, middle + half)
    centre = (die[0] + die[2]) / 2
    centre_half = number(settings, "SOUTH_CENTRE_SPAN") / 2
    for name, pin in layout["pins"].items():
        plain = unescape(name)
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != SUPPLY_PIN_LAYER:
                fail(problems, f"pins: supply pin {plain} on {pin['layer']}, wanted {SUPPLY_PIN_LAYER}")
            continue
        if pin["x"] is None:
            fail(problems, f"pins: {plain} is not placed")
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            fail(problems, f"pins: {plain} on {pin['layer']}, signals stay on met1 to met4")
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns)]
        if len(wanted) != 1:
            fail(problems, f"pins: {plain} matches {len(wanted)} sides in the settings")
            continue
        side = wanted[0]
        edge = edge_of({"x": pin["x"] / dbu, "y": pin["y"] / dbu}, die)
        expected = "south" if side == "south_centre" else side
        if edge != expected:
            fail(problems, f"pins: {plain} is on the {edge} edge, the settings want {side}")
            continue
        x = pin["x"] / dbu
        if side == "north" and north_span and not north_span[0] <= x <= north_span[1]:
            fail(problems, f"pins: {plain} at x {x:.1f} is not over the gap west of {settings['NORTH_PIN_GAP']}")
        if side == "south_centre" and abs(x - centre) > centre_half:
            fail(problems, f"pins: {plain} at x {x:.1f} is not at the south centre ({centre:.1f})")


def check_layers(problems, layout, settings):
    if settings.get("MIN_ROUTING_LAYER") != "met1" or settings.get("MAX_ROUTING_LAYER") != "met4":
        fail(problems, f"layers: signals routed on {settings.get('MIN_ROUTING_LAYER')} to "
                       f"{settings.get('MAX_ROUTING_LAYER')}, wanted met1 to met4")
    above = sorted(layer for layer in layout["routed_layers"] if layer not in SIGNAL_LAYERS + ("li1",))
    if above:
        fail(problems, f"layers: signal wires on {', '.join(above)}")


DRIVER_PINS = ("X", "Y", "Q", "Q_N")
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)")
INVERTERS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)")


def passes(layout, owner):
    """For a buffer or inverter: its output pin and whether it inverts."""
    if owner == "PIN":
        return None
    master = layout["components"][owner]["master"]
    # bufinv also starts with buf, so inverters are matched first
    if INVERTERS.match(master):
        return ("Y", True)
    if BUFFERS.match(master):
        return ("X", False)
    return None


def source_of(layout, member):
    """The flop output or port behind an input pin, through buffers and inverter pairs."""
    inverted = False
    for _ in range(64):
        net = layout["net_of"].get(member)
        if net is None:
            return None
        drivers = [(owner, pin) for owner, pin in layout["members"][net]
                   if owner == "PIN" or pin in DRIVER_PINS]
        if len(drivers) != 1:
            return None
        owner, pin = drivers[0]
        through = passes(layout, owner)
        if through:
            inverted ^= through[1]
            member = (owner, "A")
            continue
        if inverted:
            return None
        return ("PIN", unescape(pin)) if owner == "PIN" else (unescape(owner), pin)
    return None


def sink_port(layout, flop):
    """The output port that a flop's Q reaches, through buffers and inverter pairs."""
    front = [((flop, "Q"), False)]
    seen = set()
    while front:
        member, inverted = front.pop()
        net = layout["net_of"].get(member)
        if net is None or net in seen:
            continue
        seen.add(net)
        for owner, pin in layout["members"][net]:
            if owner == "PIN" and not inverted:
                return unescape(pin)
            through = passes(layout, owner) if pin == "A" else None
            if through:
                front.append(((owner, through[0]), inverted ^ through[1]))
    return None


def check_stitching(problems, layout, chains):
    """Each chain's wiring in the layout: port, every flop's SCD from the one before, port."""
    escaped = {unescape(name): name for name in layout["components"]}
    for chain in chains:
        previous = ("PIN", chain["scan_in"])
        for flop in chain["flops"]:
            name = escaped.get(flop)
            if name is None:
                fail(problems, f"scan: chain {chain['index']} names {flop}, which the layout lacks")
                return
            found = source_of(layout, (name, "SCD"))
            if found != previous:
                fail(problems, f"scan: chain {chain['index']} {flop}/SCD is driven by {found}, not {previous}")
                return
            previous = (flop, "Q")
        if chain["flops"]:
            port = sink_port(layout, escaped[chain["flops"][-1]])
            if port != chain["scan_out"]:
                fail(problems, f"scan: chain {chain['index']} ends at {port}, not {chain['scan_out']}")


def check_chains(problems, layout, path, settings):
    chains = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                           "scan_in": words[4], "scan_out": words[5], "flops": []})
        elif words and chains:
            chains[-1]["flops"].append(words[0])
    plan = tcl_list(settings["SCAN_CHAINS"])
    pattern = tcl_list(settings["SYNCHRONIZER_FIRST_STAGES"])[0].replace("\\[", "[[]").replace("\\]", "[]]")
    for clock, first, count in zip(plan[0::3], plan[1::3], plan[2::3]):
        own = [chain for chain in chains if chain["clock"] == clock]
        indexes = sorted(chain["index"] for chain in own)
        if indexes != list(range(int(first), int(first) + int(count))):
            fail(problems, f"scan: chains {indexes} on {clock}, wanted {count} from {first}")
        lengths = [len(chain["flops"]) for chain in own]
        if lengths and max(lengths) - min(lengths) > 1:
            fail(problems, f"scan: chains on {clock} hold {min(lengths)} to {max(lengths)} flops")
    seen = set()
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(problems, f"scan: chain {chain['index']} lists {len(chain['flops'])} of {chain['length']} flops")
        if chain["flops"] and fnmatch.fnmatchcase(chain["flops"][-1], pattern):
            fail(problems, f"scan: chain {chain['index']} ends on the synchronizer stage {chain['flops'][-1]}")
        for flop in chain["flops"]:
            if flop in seen:
                fail(problems, f"scan: {flop} stands in two chains")
            seen.add(flop)
    flops = {unescape(name) for name, component in layout["components"].items()
             if re.match(r"sky130_fd_sc_hd__s(df|edf)", component["master"])}
    plain = {unescape(name) for name, component in layout["components"].items()
             if re.match(r"sky130_fd_sc_hd__(df|edf)", component["master"])}
    if plain:
        fail(problems, f"scan: {len(plain)} flops were not swapped to scan flops, such as {sorted(plain)[0]}")
    missing = flops - seen
    if missing:
        fail(problems, f"scan: {len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    check_stitching(problems, layout, chains)
    return len(chains), len(seen)


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a layout to its floorplan and scan targets.")
    parser.add_argument("floorplan_def", help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("placed_def", help="DEF of the placed design")
    parser.add_argument("chains", help="scan chain listing written at placement")
    parser.add_argument("--settings", default="flow/settings", help="folder of the stage settings")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    settings["macro_masters"] = set(tcl_list(settings["MACRO_NAMES"]))
    problems = []

    start = read_def(arguments.floorplan_def)
    layout = read_def(arguments.placed_def)
    core = core_box(layout, sizes, settings)
    start_core = core_box(start, sizes, settings)
    if core is None or start_core is None:
        fail(problems, "outline: a layout has no rows")
    else:
        check_outline(problems, layout, core)
        percent = check_utilization(problems, start, sizes, start_core, settings)
        placed = check_macros(problems, layout, sizes, core, settings)
        check_gaps(problems, layout, placed, core, settings)
        check_pins(problems, layout, placed, core, settings)
        check_layers(problems, layout, settings)
        chains, flops = check_chains(problems, layout, arguments.chains, settings)
        print(f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
              f"width over height {(core[2] - core[0]) / (core[3] - core[1]):.3f}, "
              f"starting utilization {percent:.1f}%, {len(placed)} macros, "
              f"{len(layout['pins'])} pins, {chains} chains of {flops} flops")

    for problem in problems:
        print(f"FAIL {problem}")
    print("floorplan check:", "FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
