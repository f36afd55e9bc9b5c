#!/usr/bin/env python3
"""Cells by unit from synthesis's cell report (cells.txt of a synthesis folder).

usage: cells_by_unit.py CELLS_TXT [CELLS_TXT ...]
One column for each report. Copies of a unit (jce_caster, jce_caster$1) add up.
"""
import re
import sys

UNITS = [
    ("jce_caster", "casters"),
    ("jce_fetch", "fetch"),
    ("jce_compact", "compactor"),
    ("jce_escape", "escape decoder"),
    ("jce_result", "result store"),
    ("jce_timestamp", "timestamp parser"),
    ("jce_regs", "registers"),
    ("jce_reg_port", "registers"),
    ("jce_window", "window"),
    ("jce_pow5_table", "power-of-five table"),
]


def read(path):
    # Submodule instances are listed apart, area "-", with their counts
    own = {}
    children = {}
    module = None
    total = None
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                module = header.group(1)
                continue
            cells = re.match(r"^\s*(\d+)\s+[\d.]+\s+cells$", line)
            instance = re.match(r"^\s*(\d+)\s+-\s+(\S+)$", line)
            if cells and module == "design hierarchy":
                total = int(cells.group(1))
            elif cells and module is not None:
                own[module] = int(cells.group(1))
            elif instance and module in own and instance.group(2) != "submodules":
                children.setdefault(module, []).append((instance.group(2), int(instance.group(1))))
    if total is None or "jce_top" not in own:
        sys.exit(f"cells_by_unit: no hierarchy total or no jce_top in {path}")

    def leaves(name):
        below = children.get(name, [])
        return own[name] + sum(count * leaves(child) for child, count in below)

    rows = {}
    rows["top and wrappers"] = own["jce_top"]
    for child, count in children.get("jce_top", []):
        name = dict(UNITS).get(child.split("$")[0], "top and wrappers")
        rows[name] = rows.get(name, 0) + count * leaves(child)
    if sum(rows.values()) != total:
        sys.exit(f"cells_by_unit: units add up to {sum(rows.values())}, not {total}, in {path}")
    return rows, total


def main(paths):
    if not paths:
        sys.exit(__doc__.strip().splitlines()[-2])
    columns = [read(path) for path in paths]
    names = []
    for _, name in UNITS + [(None, "top and wrappers")]:
        if name not in names:
            names.append(name)
    for name in names:
        print(f"{name:22s}" + "".join(f"{rows.get(name, 0):>10,}" for rows, _ in columns))
    print(f"{'total':22s}" + "".join(f"{total:>10,}" for _, total in columns))


if __name__ == "__main__":
    main(sys.argv[1:])
