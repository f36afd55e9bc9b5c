#!/usr/bin/env python3
"""Raise a timing model's input checks to flat timing where the model is short."""

import argparse
import re
import sys

# Shifts below this are rounding in the model's tables
THRESHOLD_PS = 0.01

CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}


class ModelError(Exception):
    pass


def group_end(text, open_brace):
    depth = 0
    for position in range(open_brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ModelError(f"unbalanced braces from offset {open_brace}")


def groups(text, start, end, head):
    """(start, end) of every group whose head matches the pattern, inside [start, end)."""
    found = []
    for match in re.compile(head).finditer(text, start, end):
        brace = text.index("{", match.end() - 1)
        found.append((match.start(), group_end(text, brace)))
    return found


def read_margins(path):
    margins = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6 or words[0] != "margin" or words[3] not in ("rise", "fall") \
                    or words[4] not in CHECK_TYPES:
                raise ModelError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            margins.append((words[1], words[2], words[3], words[4], float(words[5])))
    if not margins:
        raise ModelError(f"{path}: no margins")
    return margins


def template_origins(text):
    """Templates whose first index points are both zero."""
    origins = {}
    for start, end in groups(text, 0, len(text), r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{"):
        body = text[start:end]
        name = re.match(r"lu_table_template\s*\(\s*(\w+)", body).group(1)
        firsts = [float(index.split(",")[0]) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
        origins[name] = len(firsts) == 2 and firsts == [0.0, 0.0]
    return origins


def format_value(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def correct(text, margins):
    origins = template_origins(text)
    edits = []
    rows = []
    for port, clock, edge, check, flat in margins:
        pins = [match.start() for match in re.finditer(r'pin\s*\(\s*"' + re.escape(port) + r'"\s*\)\s*\{', text)]
        if len(pins) != 1:
            raise ModelError(f"{len(pins)} pin groups for {port}")
        pin_start = pins[0]
        pin_end = group_end(text, text.index("{", pin_start))

        arcs = []
        for start, end in groups(text, pin_start, pin_end, r"\btiming\s*\(\s*\)\s*\{"):
            body = text[start:end]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if related and kind and related.group(1) == clock and kind.group(1) == CHECK_TYPES[check]:
                arcs.append((start, end))
        if len(arcs) != 1:
            raise ModelError(f"{port}: {len(arcs)} {CHECK_TYPES[check]} arcs to {clock}, one expected")

        arc_start, arc_end = arcs[0]
        tables = groups(text, arc_start, arc_end, rf"{edge}_constraint\s*\(\s*(\w+)\s*\)\s*\{{")
        if len(tables) != 1:
            raise ModelError(f"{port} {check}: {len(tables)} {edge}_constraint tables")
        table_start, table_end = tables[0]
        template = re.match(rf"{edge}_constraint\s*\(\s*(\w+)", text[table_start:table_end]).group(1)
        if template != "scalar" and not origins.get(template):
            raise ModelError(f"{port} {check} {edge}: template {template} does not start at zero slew")
        values = re.search(r'values\s*\(([^)]*)\)', text[table_start:table_end])
        if not values:
            raise ModelError(f"{port} {check} {edge}: no values")
        numbers = re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", values.group(1))
        model = float(numbers[0])
        shift = flat - model
        rows.append((port, check, edge, model, flat, shift))
        if shift > THRESHOLD_PS:
            values_start = table_start + values.start(1)
            values_end = table_start + values.end(1)
            raised = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?",
                            lambda number: format_value(float(number.group(0)) + shift),
                            text[values_start:values_end])
            edits.append((values_start, values_end, raised))

    for start, end, raised in sorted(edits, reverse=True):
        text = text[:start] + raised + text[end:]
    return text, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="the model as written")
    parser.add_argument("margins", help="flat margins from the same session")
    parser.add_argument("output", help="corrected model")
    parser.add_argument("report", help="one line for each arc, with its shift")
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.model) as file:
            text = file.read()
        margins = read_margins(arguments.margins)
        corrected, rows = correct(text, margins)
    except (OSError, ModelError) as error:
        print(f"Model correction {arguments.corner}: FAIL, {error}")
        return 1

    raised = [row for row in rows if row[5] > THRESHOLD_PS]
    with open(arguments.report, "w") as report:
        report.write(f"# Input checks of {arguments.model.split('/')[-1]} against flat timing at zero slew, ps\n")
        report.write("# port check edge model flat shift (a positive shift is applied)\n")
        for port, check, edge, model, flat, shift in rows:
            report.write(f"{port} {check} {edge} {model:.2f} {flat:.2f} {shift:+.2f}\n")
    with open(arguments.output, "w") as file:
        file.write(corrected)

    largest = max(rows, key=lambda row: row[5])
    print(f"Model correction {arguments.corner}: {len(raised)} of {len(rows)} input checks raised to flat timing, "
          f"largest {largest[5]:+.1f} ps ({largest[0]} {largest[1]} {largest[2]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
