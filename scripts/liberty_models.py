#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_models.py       Zero-delay cell models from a Liberty file
# ------------------------------------------------------------------------------
"""Writes one Verilog module for each named cell from the functions of its
Liberty description: combinational pins, ff and latch groups, and integrated
clock gates. The models carry no delay and no power pins."""

import argparse
import re
import sys


# ==============================================================================
# Liberty reading
# ==============================================================================

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_cells(path, wanted):
    """Reads only the cells in wanted, skipping the tables of their arcs."""
    cells = {}
    stack = []
    skipping = 0
    with open(path) as liberty:
        for line in liberty:
            if skipping:
                skipping += line.count("{") - line.count("}")
                continue
            opened = GROUP_OPEN.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                depth = len(stack)
                inside_wanted = depth >= 2 or (depth == 1 and kind == "cell" and name in wanted)
                if depth == 0 or inside_wanted and kind not in ("timing", "internal_power"):
                    group = Group(kind, name)
                    if stack:
                        stack[-1].groups.append(group)
                    stack.append(group)
                    if depth == 1:
                        cells[name] = group
                else:
                    skipping = 1 + line.count("{", opened.end()) - line.count("}", opened.end())
                continue
            if line.strip().startswith("}"):
                stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                stack[-1].attributes[attribute.group(1)] = attribute.group(2).strip()
    return cells


# ==============================================================================
# Expressions
# ==============================================================================

def expression(text, names):
    """Liberty Boolean function to a Verilog expression over known names."""
    out = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if "'" in out:
        raise ValueError(f"postfix negation in '{text}'")
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[~&|^()]|\S", out)
    previous = None
    for token in tokens:
        is_operand = re.fullmatch(r"[A-Za-z_]\w*|[01]", token) is not None
        if is_operand and previous in ("operand", ")"):
            raise ValueError(f"implicit AND in '{text}'")
        if re.fullmatch(r"[A-Za-z_]\w*", token) and token not in names:
            raise ValueError(f"unknown name {token} in '{text}'")
        if token not in "~&|^()" and not is_operand:
            raise ValueError(f"unknown token {token} in '{text}'")
        previous = "operand" if is_operand else token
    out = re.sub(r"\b([01])\b", r"1'b\1", out)
    return out


# ==============================================================================
# Verilog
# ==============================================================================

def cell_module(cell):
    pins = [pin for pin in cell.find("pin")]
    inputs = [pin.name for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    lines = [f"module {cell.name} ({', '.join(inputs + [pin.name for pin in outputs])});"]
    for name in inputs:
        lines.append(f"  input {name};")
    for pin in outputs:
        lines.append(f"  output {pin.name};")

    names = set(inputs)
    for kind in ("ff", "latch"):
        for state in cell.find(kind):
            true_name, false_name = [part.strip().strip('"') for part in state.name.split(",")]
            names.update((true_name, false_name))
            attributes = state.attributes
            clear = attributes.get("clear")
            preset = attributes.get("preset")
            if clear and preset:
                raise ValueError(f"{cell.name}: clear and preset together are not modelled")
            lines.append(f"  reg {true_name};")
            lines.append(f"  wire {false_name} = ~{true_name};")
            if kind == "ff":
                clock = expression(attributes["clocked_on"], names)
                data = expression(attributes["next_state"], names)
                lines.append(f"  wire clock_event = {clock};")
                events = ["posedge clock_event"]
                if clear:
                    lines.append(f"  wire clear_event = {expression(clear, names)};")
                    events.append("posedge clear_event")
                if preset:
                    lines.append(f"  wire preset_event = {expression(preset, names)};")
                    events.append("posedge preset_event")
                lines.append(f"  always @({' or '.join(events)})")
                if clear:
                    lines.append(f"    if (clear_event) {true_name} <= 1'b0; else")
                if preset:
                    lines.append(f"    if (preset_event) {true_name} <= 1'b1; else")
                lines.append(f"    {true_name} <= {data};")
            else:
                enable = expression(attributes["enable"], names)
                data = expression(attributes["data_in"], names)
                lines.append("  always @*")
                if clear:
                    lines.append(f"    if ({expression(clear, names)}) {true_name} = 1'b0; else")
                if preset:
                    lines.append(f"    if ({expression(preset, names)}) {true_name} = 1'b1; else")
                lines.append(f"    if ({enable}) {true_name} = {data};")

    # Integrated clock gate with its enable latch open while the clock is low
    gating = cell.attributes.get("clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{cell.name}: clock gate kind {gating} is not modelled")
        clock = [pin.name for pin in pins if pin.attributes.get("clock_gate_clock_pin") == "true"]
        enables = [pin.name for pin in pins
                   if pin.attributes.get("clock_gate_enable_pin") == "true"
                   or pin.attributes.get("clock_gate_test_pin") == "true"]
        gated = [pin.name for pin in pins if pin.attributes.get("clock_gate_out_pin") == "true"]
        lines.append("  reg enable_latch;")
        lines.append("  always @*")
        lines.append(f"    if (!{clock[0]}) enable_latch = {' | '.join(enables)};")
        lines.append(f"  assign {gated[0]} = {clock[0]} & enable_latch;")
        return "\n".join(lines + ["endmodule", ""])

    for pin in outputs:
        function = pin.attributes.get("function")
        if function is None:
            raise ValueError(f"{cell.name}: output {pin.name} has no function")
        if "three_state" in pin.attributes:
            enable = expression(pin.attributes["three_state"], names)
            lines.append(f"  assign {pin.name} = ({enable}) ? 1'bz : {expression(function, names)};")
        else:
            lines.append(f"  assign {pin.name} = {expression(function, names)};")
    return "\n".join(lines + ["endmodule", ""])


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", action="append", default=[],
                        help="take the cells of the library that this netlist uses")
    parser.add_argument("--cell", action="append", default=[])
    parser.add_argument("--prefix", default="sky130_fd_sc_hd__")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    wanted = set(arguments.cell)
    for netlist in arguments.netlist:
        with open(netlist) as text:
            for line in text:
                found = re.match(r"\s*(" + re.escape(arguments.prefix) + r"\w+)\s", line)
                if found:
                    wanted.add(found.group(1))

    cells = read_cells(arguments.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"cells not in the Liberty file: {' '.join(missing)}")

    banner = "// " + "-" * 77
    with open(arguments.output, "w") as out:
        out.write(f"{banner}\n// Cell models written from {arguments.liberty.split('/')[-1]}\n{banner}\n\n")
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            out.write(cell_module(cells[name]) + "\n")
    print(f"{len(cells)} cell models in {arguments.output}")


if __name__ == "__main__":
    main()
