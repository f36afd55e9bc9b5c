#!/usr/bin/env python3
"""Splice the routed changed nets into the patched layout.

usage: eco_revision_splice.py PATCHED_DEF ROUTED_DEF CHANGED_NETS KEPT_NETS OUT_DEF

Every net of CHANGED_NETS takes its entry from ROUTED_DEF, which must connect
the same pins as in PATCHED_DEF. A net of KEPT_NETS keeps its entry and old
wire from PATCHED_DEF and gains the branch that ROUTED_DEF routes from its new
spare input to a join pin on the old wire. Everything else is PATCHED_DEF as
written.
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


def routing(entry, name, path):
    """The routing of a net entry without its closing semicolon, and the head
    before it."""
    start = next((i for i, line in enumerate(entry) if line.lstrip().startswith("+ ROUTED")), None)
    if start is None:
        fail(f"net {name} has no routing in {path}")
    if any(" + " in f" {line.strip()}" for line in entry[start + 1:]):
        fail(f"net {name} has a property after its routing in {path}")
    lines = list(entry[start:])
    if not lines[-1].rstrip().endswith(";"):
        fail(f"net {name} does not end its entry in {path}")
    lines[-1] = lines[-1].rstrip()[:-1].rstrip() + "\n"
    return entry[:start], lines


def main():
    if len(sys.argv) != 6:
        fail("usage: eco_revision_splice.py PATCHED_DEF ROUTED_DEF CHANGED_NETS KEPT_NETS OUT_DEF")
    patched_path, routed_path, changed_path, kept_path, out_path = sys.argv[1:]
    patched = open(patched_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    changed = open(changed_path).read().split()
    kept = open(kept_path).read().split()
    if not changed:
        fail(f"{changed_path} names no net")
    if any(name not in changed for name in kept):
        fail(f"{kept_path} names a net that {changed_path} does not")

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
        if name in kept:
            # The branch connects the new spare input and one join pin
            joins = [pin for pin in pins(new) if pin[0] == "PIN"]
            inputs = [pin for pin in pins(new) if pin[0] != "PIN"]
            if (len(joins) != 1 or not joins[0][1].startswith("revision_join_")
                    or len(inputs) != 1 or not inputs[0][0].startswith("spare_")
                    or inputs[0] not in pins(old)):
                fail(f"kept net {name} connects {pins(new)} in the route, not a spare input of "
                     f"{pins(old)} and a join pin")
            head, old_wire = routing(old, name, patched_path)
            _, branch = routing(new, name, routed_path)
            old_wire[0] = old_wire[0].replace("+ ROUTED", "NEW", 1)
            old_wire[-1] = old_wire[-1].rstrip() + " ;\n"
            new = head + branch + old_wire
            print(f"revision splice: {name} keeps its old wire and gains a branch of "
                  f"{len(branch)} routing items")
        else:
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
