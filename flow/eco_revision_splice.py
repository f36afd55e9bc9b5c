#!/usr/bin/env python3
"""Splice the routed changed nets into the patched layout.

usage: eco_revision_splice.py PATCHED_DEF ROUTED_DEF CHANGED_NETS OUT_DEF

Every net of CHANGED_NETS takes its entry from ROUTED_DEF, which must connect
the same pins as in PATCHED_DEF. Everything else is PATCHED_DEF as written.
"""

import re
import sys


def fail(text):
    print(f"revision splice: FAIL, {text}")
    sys.exit(1)


def nets_section(lines, path):
    """Line range of the NETS section and its entries by net name."""
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    if start is None:
        fail(f"{path} has no NETS section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("END NETS")), None)
    if end is None:
        fail(f"{path} has no END NETS")
    entries = {}
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            fail(f"{path} line {index + 1} does not start a net: {line.strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}: net {match.group(1)} has no end")
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return start, end, entries


def pins(entry):
    """Connections of a net entry, before its first property."""
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    if len(sys.argv) != 5:
        fail("usage: eco_revision_splice.py PATCHED_DEF ROUTED_DEF CHANGED_NETS OUT_DEF")
    patched_path, routed_path, changed_path, out_path = sys.argv[1:]
    patched = open(patched_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    changed = open(changed_path).read().split()
    if not changed:
        fail(f"{changed_path} names no net")

    _, _, patched_entries = nets_section(patched, patched_path)
    _, _, routed_entries = nets_section(routed, routed_path)

    # DEF escapes brackets in names that the database keeps plain
    def def_name(name, entries, path):
        for candidate in (name, re.sub(r"([\[\]])", r"\\\1", name)):
            if candidate in entries:
                return candidate
        fail(f"{path} has no net {name}")

    replace = {}
    wire = 0
    for name in changed:
        key = def_name(name, patched_entries, patched_path)
        routed_key = def_name(name, routed_entries, routed_path)
        first, last = patched_entries[key]
        old = patched[first:last]
        routed_first, routed_last = routed_entries[routed_key]
        new = routed[routed_first:routed_last]
        if pins(old) != pins(new):
            fail(f"net {name} connects {pins(new)} in the route, {pins(old)} in the patched layout")
        if not any("ROUTED" in line for line in new):
            fail(f"net {name} has no routing in {routed_path}")
        if any("ROUTED" in line for line in old):
            fail(f"net {name} still has wires in {patched_path}")
        replace[first] = (last, new)
        wire += 1

    out = []
    index = 0
    while index < len(patched):
        if index in replace:
            last, new = replace[index]
            out.extend(new)
            index = last
        else:
            out.append(patched[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"revision splice: {wire} routed nets spliced into {out_path}")


if __name__ == "__main__":
    main()
