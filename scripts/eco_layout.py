#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_layout.py           Macros and supply shapes unchanged by an ECO
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys


def block_masters(lef_files):
    masters = set()
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters.add(name)
    return masters


def statements(lines):
    """Joins the lines of a DEF section into statements ending in ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def segments(route):
    """Splits a special wire into its segments, with '*' resolved."""
    shapes = []
    for part in route.split(" NEW "):
        words = part.split()
        points = []
        rest = []
        index = 0
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                previous = points[-1] if points else (0, 0)
                point = tuple(previous[axis] if value == "*" else int(value)
                              for axis, value in enumerate(values[:2]))
                points.append(point)
                index = close + 1
            else:
                rest.append(words[index])
                index += 1
        shapes.append((tuple(rest), tuple(points)))
    return shapes


def read_def(path, masters):
    macros = {}
    supplies = {}
    section = None
    buffer = []
    with open(path) as def_file:
        for line in def_file:
            head = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if head in ("COMPONENTS", "SPECIALNETS"):
                    section = head
                    buffer = []
                continue
            if head == "END":
                for statement in statements(buffer):
                    if section == "COMPONENTS":
                        read_component(statement, masters, macros)
                    else:
                        read_special_net(statement, supplies)
                section = None
                continue
            if section == "COMPONENTS" and "sky130_fd_sc_hd__" in line:
                continue
            buffer.append(line)
    return macros, supplies


def read_component(statement, masters, macros):
    words = statement.split()
    if len(words) < 3 or words[0] != "-" or words[2] not in masters:
        return
    match = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if not match:
        raise SystemExit(f"eco layout: macro {words[1]} has no place")
    macros[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))


def read_special_net(statement, supplies):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        return
    use = re.search(r"\+ USE (\S+)", statement)
    if not use or use.group(1) not in ("POWER", "GROUND"):
        return
    shapes = collections.Counter()
    for route in re.findall(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) (.*?)(?= \+ USE| ;$|$)", statement):
        shapes.update(segments(route))
    supplies[words[1]] = shapes


def apply_moves(path, supplies, units):
    """Moves the first wire of a layer by the distance given, for the bad case."""
    with open(path) as moves:
        for line in moves:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 5 or words[0] != "move":
                raise SystemExit(f"eco layout: cannot read '{line.strip()}' in {path}")
            net, layer = words[1], words[2]
            dx, dy = (round(float(value) * units) for value in words[3:5])
            shapes = supplies.get(net)
            found = None
            for shape in sorted(shapes or ()):
                if shape[0] and shape[0][0] == layer and len(shape[1]) >= 2:
                    found = shape
                    break
            if found is None:
                raise SystemExit(f"eco layout: no {layer} shape of {net} to move")
            shapes[found] -= 1
            if not shapes[found]:
                del shapes[found]
            moved = (found[0], tuple((x + dx, y + dy) for x, y in found[1]))
            shapes[moved] += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--move", help="shapes to move in the result before comparing")
    parser.add_argument("start")
    parser.add_argument("result")
    args = parser.parse_args()

    masters = block_masters(args.lef)
    if not masters:
        raise SystemExit("eco layout: the LEF files name no block")
    start_macros, start_supplies = read_def(args.start, masters)
    macros, supplies = read_def(args.result, masters)
    if args.move:
        apply_moves(args.move, supplies, 1000)

    faults = 0
    if not start_macros:
        print(f"FAIL no macro found in {args.start}")
        faults += 1
    for name, place in sorted(start_macros.items()):
        if name not in macros:
            print(f"FAIL macro {name} is missing")
            faults += 1
        elif macros[name] != place:
            print(f"FAIL macro {name} at {place[1:]} is now at {macros[name][1:]}")
            faults += 1
    for name in sorted(set(macros) - set(start_macros)):
        print(f"FAIL macro {name} is new")
        faults += 1
    print(f"macros       {len(start_macros):6d} compared")

    if not start_supplies:
        print(f"FAIL no supply net found in {args.start}")
        faults += 1
    for net, shapes in sorted(start_supplies.items()):
        now = supplies.get(net, collections.Counter())
        missing = shapes - now
        new = now - shapes
        for shape in sorted(missing)[:5]:
            print(f"FAIL {net} lost {' '.join(shape[0])} {shape[1]}")
        for shape in sorted(new)[:5]:
            print(f"FAIL {net} gained {' '.join(shape[0])} {shape[1]}")
        faults += sum(missing.values()) + sum(new.values())
        print(f"{net:12s} {sum(shapes.values()):6d} shapes, {sum(missing.values())} lost, "
              f"{sum(new.values())} gained")
    for net in sorted(set(supplies) - set(start_supplies)):
        print(f"FAIL supply net {net} is new")
        faults += 1

    print("eco layout: " + ("PASS" if not faults else f"FAIL, {faults} differences"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
