#!/usr/bin/env python3
"""A routed DEF with one spare moved and one spare input open, for the spare check"""
import re
import sys

SITES = 3


def fail(text):
    sys.exit(f"spare fault: FAIL, {text}")


def read_plan(path):
    clusters = []
    cells = {}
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
    if not clusters:
        fail(f"no clusters in {path}")
    return clusters, cells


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
    if len(sys.argv) != 5:
        sys.exit("usage: spare_fault.py ROUTED_DEF PLAN FAULTY_DEF EXPECTED")
    def_path, plan_path, out_path, expected_path = sys.argv[1:]
    clusters, cells = read_plan(plan_path)
    with open(def_path) as source:
        lines = source.readlines()

    # Site width from the first row
    row = next((line for line in lines if line.startswith("ROW ")), None)
    step = re.search(r"\bSTEP\s+(\d+)\s+\d+", row or "")
    if not step:
        fail("no row with a step")
    shift = SITES * int(step.group(1))

    # Move the first spare of the first cluster
    moved = first_spare(clusters[0], cells, set())
    first, last = statement_span(lines, *section(lines, "COMPONENTS"), moved)
    text = "".join(lines[first:last + 1])
    text, count = re.subn(r"(\+\s*FIXED\s*\(\s*)(-?\d+)(\s+-?\d+\s*\))",
                          lambda m: f"{m.group(1)}{int(m.group(2)) + shift}{m.group(3)}", text, count=1)
    if count != 1:
        fail(f"{moved} is not FIXED in the DEF")
    lines[first:last + 1] = [text]

    # Open a tied input of the first spare of the last cluster
    opened = first_spare(clusters[-1], cells, {moved})
    tie_net = f"spare_{clusters[-1]}_low"
    first, last = statement_span(lines, *section(lines, "NETS"), tie_net)
    text = "".join(lines[first:last + 1])
    pins = re.split(r"(\s\+\s)", text, maxsplit=1)
    match = re.search(r"\(\s*" + re.escape(opened) + r"\s+(\S+)\s*\)\s?", pins[0])
    if not match:
        fail(f"{opened} has no pin on {tie_net}")
    pins[0] = pins[0][:match.start()] + pins[0][match.end():]
    lines[first:last + 1] = ["".join(pins)]

    with open(out_path, "w") as out:
        out.writelines(lines)
    # The start of the fault lines the check must print
    with open(expected_path, "w") as expected:
        expected.write(f"{moved} moved\n{opened} input {match.group(1)} is unconnected\n")
    print(f"spare fault: {moved} moved by {shift} dbu, {opened} {match.group(1)} off {tie_net}, in {out_path}")


if __name__ == "__main__":
    main()
