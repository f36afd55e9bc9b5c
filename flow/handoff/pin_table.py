#!/usr/bin/env python3
"""Signal pins of a routed DEF by group: edge, layer, first and last pin, order and span."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

EDGE_ORDER = ["west", "north", "east", "south"]

# Interface groups of jce_top, first match wins
INTERFACES = [
    ("west_data", ["west_data*"]),
    ("west_desc", ["west_desc*"]),
    ("east_str", ["east_str*"]),
    ("east_val", ["east_val*"]),
    ("core_clk", ["core_clk"]),
    ("reg_clk", ["reg_clk"]),
    ("resets", ["core_rst_n", "reg_rst_n"]),
    ("register port", ["reg_*"]),
    ("scan_in", ["scan_in*"]),
    ("scan_out", ["scan_out*"]),
    ("scan_en, scan_mode", ["scan_en", "scan_mode"]),
]


def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and (words[0] == "-" or current is not None):
                if words[0] == "-":
                    current = {"name": words[1].replace("\\", ""), "use": "SIGNAL", "layer": None,
                               "rect": None, "at": None}
                    pins.append(current)
                text = " ".join(words)
                use = re.search(r"\+ USE (\w+)", text)
                if use:
                    current["use"] = use.group(1)
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if layer and current["layer"] is None:
                    current["layer"] = layer.group(1)
                    current["rect"] = [int(layer.group(index)) for index in range(2, 6)]
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if placed:
                    current["at"] = (int(placed.group(1)), int(placed.group(2)))
    if units is None or die is None:
        sys.exit(f"pin_table: {path} has no UNITS or DIEAREA")
    if not in_pins:
        sys.exit(f"pin_table: {path} has no PINS section")
    return units, die, pins


def locate(pin, die, units):
    x0, y0, x1, y1 = pin["rect"]
    x = (pin["at"][0] + (x0 + x1) / 2) / units
    y = (pin["at"][1] + (y0 + y1) / 2) / units
    left, bottom, right, top = (value / units for value in die)
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    edge = min(distances, key=distances.get)
    # Along the edge: from the south on the west and east edges, from the west on the others
    along = y if edge in ("west", "east") else x
    return edge, along


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bus_order(bits):
    steps = [later - earlier for earlier, later in zip(bits, bits[1:])]
    if all(step > 0 for step in steps):
        return "ascending"
    if all(step < 0 for step in steps):
        return "descending"
    return "mixed"


# Bit order along the edge of every bus in the group
def describe_order(members):
    buses = defaultdict(list)
    for name, bit, along, _, _ in sorted(members, key=lambda member: member[2]):
        if bit is not None:
            buses[split_name(name)[0]].append(bit)
    orders = {bus_order(bits) for bits in buses.values() if len(bits) > 1}
    if not orders:
        return "-"
    return orders.pop() if len(orders) == 1 else "mixed"


def group_of(name, by_port):
    base = split_name(name)[0]
    if by_port:
        return base
    for group, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return group
    return base


def signal_pins(path):
    """The DEF's units and die, and each placed signal pin with its edge and its place along it."""
    units, die, pins = read_pins(path)
    placed = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None or pin["rect"] is None:
            sys.exit(f"pin_table: pin {pin['name']} is not placed")
        placed.append((pin, *locate(pin, die, units)))
    return units, die, placed


def build_table(path, by_port):
    units, die, placed = signal_pins(path)
    groups = defaultdict(list)
    for pin, edge, along in placed:
        groups[group_of(pin["name"], by_port)].append(
            (pin["name"], split_name(pin["name"])[1], along, edge, pin["layer"]))

    rows = []
    for base, members in groups.items():
        edges = sorted({member[3] for member in members})
        layers = sorted({member[4] for member in members})
        ordered = sorted(members, key=lambda member: member[2])
        rows.append({
            "group": base,
            "edge": "/".join(edges),
            "layer": "/".join(layers),
            "pins": len(members),
            "first": ordered[0][0],
            "last": ordered[-1][0],
            "order": describe_order(members),
            "low": ordered[0][2],
            "high": ordered[-1][2],
        })

    # Groups whose span holds pins of another group on the same edge
    for row in rows:
        others = [other["group"] for other in rows
                  if other is not row and other["edge"] == row["edge"]
                  and other["low"] < row["high"] and other["high"] > row["low"]]
        row["shared"] = ", ".join(sorted(others)) if others else "-"

    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]) if row["edge"] in EDGE_ORDER else 9, row["low"]))
    return die, units, rows


def span_text(row):
    if row["pins"] == 1:
        return f"{row['low']:.3f}"
    return f"{row['low']:.3f} to {row['high']:.3f}"


def print_text(die, units, rows, source):
    print(f"# Pins of {source}, die {die[2] / units:.3f} by {die[3] / units:.3f} um,"
          f" spans in um from the south (west, east) or the west (north, south)")
    header = ["group", "edge", "layer", "pins", "first", "last", "order", "span", "shares span with"]
    table = [[row["group"], row["edge"], row["layer"], str(row["pins"]), row["first"], row["last"],
              row["order"], span_text(row), row["shared"]] for row in rows]
    widths = [max(len(line[column]) for line in [header] + table) for column in range(len(header))]
    for line in [header] + table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())


def quoted(group):
    return ", ".join(f"``{part}``" if "_" in part else part for part in group.split(", "))


def print_rst(rows, title):
    header = ["Group", "Edge", "Layer", "Pins", "First", "Last", "Order", "Span (um)"]
    print(f".. list-table:: {title}".rstrip())
    print("   :header-rows: 1")
    print()
    lines = [header] + [[quoted(row["group"]), row["edge"], row["layer"], str(row["pins"]),
                         f"``{row['first']}``", f"``{row['last']}``", row["order"], span_text(row)]
                        for row in rows]
    for line in lines:
        print(f"   * - {line[0]}")
        for cell in line[1:]:
            print(f"     - {cell}")


# West and east pins, south to north, with centres in um from the die's south edge
def print_centres(path, source):
    units, die, placed = signal_pins(path)
    lines = []
    for pin, edge, along in placed:
        if edge in ("west", "east"):
            lines.append((edge, along - die[1] / units, pin["name"], pin["layer"]))
    lines.sort(key=lambda line: (EDGE_ORDER.index(line[0]), line[1], line[2]))
    if not lines:
        return 0
    print(f"# Generated by `python3 flow/handoff/pin_table.py --centres` from {source}. Do not edit by hand.")
    print("# pin, edge, layer, centre in um from the south edge of the die")
    for edge, centre, name, layer in lines:
        print(f"{name} {edge} {layer} {centre:.3f}")
    return len(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the block")
    parser.add_argument("--rst", action="store_true", help="print a list-table for the notes")
    parser.add_argument("--by-port", action="store_true", help="one group for each port name")
    parser.add_argument("--title", default="", help="title of the list-table")
    parser.add_argument("--centres", action="store_true",
                        help="print the centre of every west and east pin, in um from the south edge")
    parser.add_argument("--source", help="how the header of --centres names the DEF (its file name if not given)")
    arguments = parser.parse_args()
    if arguments.centres:
        source = arguments.source or os.path.basename(arguments.def_file)
        if not print_centres(arguments.def_file, source):
            sys.exit(f"pin_table: {arguments.def_file} has no west or east signal pins")
        return
    die, units, rows = build_table(arguments.def_file, arguments.by_port)
    if not rows:
        sys.exit(f"pin_table: {arguments.def_file} has no signal pins")
    if arguments.rst:
        print_rst(rows, arguments.title)
    else:
        print_text(die, units, rows, arguments.def_file)


if __name__ == "__main__":
    main()
