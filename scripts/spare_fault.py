#!/usr/bin/env python3
"""A routed DEF with one spare moved, one spare input open and one input of a used spare moved
to its tie net, for the spare check"""
import re
import sys

SITES = 3


def fail(text):
    sys.exit(f"spare fault: FAIL, {text}")


def read_plan(path):
    clusters = []
    cells = {}
    used = {}
    with open(path) as plan:
        for line in plan:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "cluster" and len(fields) == 4:
                clusters.append(fields[1])
            elif fields[0] == "cell" and len(fields) == 7:
                name, master, cluster = fields[1:4]
                cells.setdefault(cluster, []).append((name, master))
            elif fields[0] == "used" and len(fields) >= 4 and len(fields) % 2 == 0:
                used[fields[1]] = list(zip(fields[2::2], fields[3::2]))
    if not clusters:
        fail(f"no clusters in {path}")
    return clusters, cells, used


def pin_directions(lef_paths, masters):
    """DIRECTION of every pin of MASTERS, keyed by (master, pin)."""
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro = fields[1] if fields[1] in masters else None
                elif macro and fields[0] == "PIN" and len(fields) > 1:
                    pin = fields[1]
                elif macro and pin and fields[0] == "DIRECTION" and len(fields) > 1:
                    directions[(macro, pin)] = fields[1]
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
    return directions


def first_spare(cluster, cells, taken):
    for name, _ in cells.get(cluster, []):
        if name != f"spare_{cluster}_tie" and name not in taken:
            return name
    fail(f"cluster {cluster} has no spare to change")


def statement_span(lines, start, end, name):
    """Lines of the statement for NAME between START and END, as a range."""
    head = re.compile(r"^\s*-\s+" + re.escape(name) + r"\s")
    for first in range(start, end):
        if head.match(lines[first]):
            last = first
            while not lines[last].rstrip().endswith(";"):
                last += 1
                if last >= end:
                    fail(f"statement of {name} does not end")
            return first, last
    fail(f"{name} is not in the DEF")


def section(lines, keyword):
    start = next((i for i, line in enumerate(lines) if line.startswith(keyword + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + keyword)), None)
    if start is None or end is None:
        fail(f"no {keyword} section")
    return start, end


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: spare_fault.py ROUTED_DEF PLAN FAULTY_DEF EXPECTED [LEF ...]")
    def_path, plan_path, out_path, expected_path = sys.argv[1:5]
    clusters, cells, used = read_plan(plan_path)
    with open(def_path) as source:
        lines = source.readlines()

    # Site width from the first row
    row = next((line for line in lines if line.startswith("ROW ")), None)
    step = re.search(r"\bSTEP\s+(\d+)\s+\d+", row or "")
    if not step:
        fail("no row with a step")
    shift = SITES * int(step.group(1))

    # Move the first spare of the first cluster
    moved = first_spare(clusters[0], cells, set(used))
    first, last = statement_span(lines, *section(lines, "COMPONENTS"), moved)
    text = "".join(lines[first:last + 1])
    text, count = re.subn(r"(\+\s*FIXED\s*\(\s*)(-?\d+)(\s+-?\d+\s*\))",
                          lambda m: f"{m.group(1)}{int(m.group(2)) + shift}{m.group(3)}", text, count=1)
    if count != 1:
        fail(f"{moved} is not FIXED in the DEF")
    lines[first:last + 1] = [text]

    # Open a tied input of the first spare of the last cluster
    opened = first_spare(clusters[-1], cells, set(used) | {moved})
    tie_net = f"spare_{clusters[-1]}_low"
    first, last = statement_span(lines, *section(lines, "NETS"), tie_net)
    text = "".join(lines[first:last + 1])
    pins = re.split(r"(\s\+\s)", text, maxsplit=1)
    match = re.search(r"\(\s*" + re.escape(opened) + r"\s+(\S+)\s*\)\s?", pins[0])
    if not match:
        fail(f"{opened} has no pin on {tie_net}")
    pins[0] = pins[0][:match.start()] + pins[0][match.end():]
    lines[first:last + 1] = ["".join(pins)]

    # The start of the fault lines the check must print
    faults = [f"{moved} moved", f"{opened} input {match.group(1)} is unconnected"]
    report = f"spare fault: {moved} moved by {shift} dbu, {opened} {match.group(1)} off {tie_net}"

    # Move a listed input of the first used spare to its tie net
    if used:
        placed = {name: (cluster, master) for cluster, members in cells.items() for name, master in members}
        directions = pin_directions(sys.argv[5:], {placed[name][1] for name in used if name in placed})
        choice = None
        for name, listed in used.items():
            if name not in placed:
                fail(f"used spare {name} is no cell of the plan")
            cluster, master = placed[name]
            for pin, net in listed:
                if (master, pin) not in directions:
                    fail(f"no LEF gives the direction of {master} pin {pin}")
                if directions[(master, pin)] == "INPUT" and net != f"spare_{cluster}_low":
                    choice = name, pin, net, f"spare_{cluster}_low"
                    break
            if choice:
                break
        if not choice:
            fail("no used spare has an input on a net other than its tie net")
        name, pin, net, target = choice
        first, last = statement_span(lines, *section(lines, "NETS"), net)
        text = "".join(lines[first:last + 1])
        pins = re.split(r"(\s\+\s)", text, maxsplit=1)
        connection = r"\(\s*" + re.escape(name) + r"\s+" + re.escape(pin) + r"\s*\)\s?"
        pins[0], count = re.subn(connection, "", pins[0], count=1)
        if count != 1:
            fail(f"{name} {pin} is not on {net} in the DEF")
        lines[first:last + 1] = ["".join(pins)]
        first, _ = statement_span(lines, *section(lines, "NETS"), target)
        lines[first] = re.sub(r"^(\s*-\s+" + re.escape(target) + r")\s",
                              lambda m: f"{m.group(1)} ( {name} {pin} ) ", lines[first], count=1)
        # The listed net is left out of the expected text because the check's
        # caller matches it as a regular expression, and net names can hold brackets
        faults.append(f"{name} pin {pin} is on net {target}, the plan lists")
        report += f", {name} {pin} from {net} to {target}"

    with open(out_path, "w") as out:
        out.writelines(lines)
    with open(expected_path, "w") as expected:
        expected.write("".join(f"{fault}\n" for fault in faults))
    print(f"{report}, in {out_path}")


if __name__ == "__main__":
    main()
