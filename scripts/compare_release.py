#!/usr/bin/env python3
"""Compare the hand-off views of a release with those of the block it replaces.

usage: compare_release.py OLD_DIR NEW_DIR TOLERANCE_PS
       compare_release.py --swap OLD_DIR NEW_DIR

For a metal-only release, the abstract, the reserved-track list and the scan
chains must be equal, the new spare list must be the old one with used spares
added, and every table of the timing models at SS, TT and FF must lie within
TOLERANCE_PS of the old. With --swap (a block laid out again for the same
slot), the abstract, apart from its implant-layer obstructions, and the
reserved-track list must be equal and the models must have the same arcs,
whatever their values.
"""

import re
import sys

TOP = "jce_top"
CORNERS = ("ss", "tt", "ff")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail_now(f"can't read {path}: {error.strerror}")


def fail_now(text):
    print(f"release compare: FAIL, {text}")
    sys.exit(1)


def first_difference(old, new):
    old_lines = old.splitlines()
    new_lines = new.splitlines()
    for number, (a, b) in enumerate(zip(old_lines, new_lines), 1):
        if a != b:
            return f"line {number}: '{a.strip()}' against '{b.strip()}'"
    return f"{len(old_lines)} lines against {len(new_lines)}"


def routing_obstructions(text):
    """The abstract without its obstructions on layers other than metals and cuts."""
    kept = []
    implants = []
    in_obstruction = False
    skipping = False
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif words[:1] == ["END"]:
            in_obstruction = False
            skipping = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            skipping = not re.fullmatch(r"[MV]\d+", words[1])
            if skipping:
                implants.append(words[1])
        if not skipping:
            kept.append(line)
    return "\n".join(kept) + "\n", implants


def arcs(text, path):
    """Every table of a Liberty model, keyed by pin, arc and table name."""
    if "time_unit : \"1ps\"" not in text:
        fail_now(f"{path} does not give times in ps")
    found = {}
    pin = None
    arc = None
    table = None
    count = {}
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            arc = {"related_pin": "", "timing_type": "", "timing_sense": "", "sdf_cond": ""}
            continue
        match = re.match(r"(related_pin|timing_type|timing_sense|sdf_cond)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
        if match and arc is not None:
            arc[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(\w+)\s*\(\s*(\w+)\s*\)\s*\{", stripped)
        if match and match.group(1) in TABLES:
            if arc is None or pin is None:
                fail_now(f"{path} line {number}: a table outside a pin's timing group")
            table = match.group(1)
            continue
        match = re.match(r"values\s*\((.*)\)\s*;", stripped)
        if match and table is not None:
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", match.group(1))]
            if not numbers:
                fail_now(f"{path} line {number}: a table without values")
            key = (pin, arc["related_pin"], arc["timing_type"], arc["timing_sense"], arc["sdf_cond"], table)
            count[key] = count.get(key, 0) + 1
            found[key + (count[key],)] = numbers
            table = None
    if not found:
        fail_now(f"{path} holds no timing table")
    return found


def main():
    swap = sys.argv[1:2] == ["--swap"]
    if swap and len(sys.argv) == 4:
        old_dir, new_dir, tolerance = sys.argv[2], sys.argv[3], None
    elif not swap and len(sys.argv) == 4:
        old_dir, new_dir, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
    else:
        fail_now("usage: compare_release.py OLD_DIR NEW_DIR TOLERANCE_PS, or --swap OLD_DIR NEW_DIR")
    failed = []

    # Views that must stay as they were. A block laid out again may use other
    # cell flavours, whose implant layers the abstract covers, so there only
    # the routing layers' obstructions are compared.
    equal_views = [f"{TOP}.lef", f"{TOP}_reserved_tracks.txt"] + ([] if swap else ["scan_chains.txt"])
    for name in equal_views:
        old = read(f"{old_dir}/{name}")
        new = read(f"{new_dir}/{name}")
        if swap and name.endswith(".lef"):
            old, old_implants = routing_obstructions(old)
            new, new_implants = routing_obstructions(new)
            print(f"release compare: {name} implant obstructions set aside, {' '.join(old_implants) or 'none'} "
                  f"against {' '.join(new_implants) or 'none'}")
        if old == new:
            print(f"release compare: {name} equal ({len(new.splitlines())} lines)")
        else:
            failed.append(name)
            print(f"release compare: {name} differs, first at {first_difference(old, new)}")

    # Spare list: the old one, then the used spares
    if swap:
        compare_models(old_dir, new_dir, None, failed)
        finish(failed)
        return
    old = read(f"{old_dir}/{TOP}_spares.txt")
    new = read(f"{new_dir}/{TOP}_spares.txt")
    added = new[len(old):].splitlines() if new.startswith(old) else None
    used = [line for line in added or [] if line.startswith("used ")]
    if added is None or any(line and not line.startswith(("used ", "#")) for line in added):
        failed.append("spares")
        print(f"release compare: {TOP}_spares.txt is not the old list with used spares added")
    else:
        print(f"release compare: {TOP}_spares.txt is the old list with {len(used)} used spares marked")

    compare_models(old_dir, new_dir, tolerance, failed)
    finish(failed)


def compare_models(old_dir, new_dir, tolerance, failed):
    """Timing models, table by table. Without a tolerance only the arcs must match."""
    for corner in CORNERS:
        old_path = f"{old_dir}/{TOP}_{corner}.lib"
        new_path = f"{new_dir}/{TOP}_{corner}.lib"
        old = arcs(read(old_path), old_path)
        new = arcs(read(new_path), new_path)
        if old.keys() != new.keys():
            failed.append(f"{corner} arcs")
            missing = sorted(old.keys() - new.keys())[:3]
            extra = sorted(new.keys() - old.keys())[:3]
            print(f"release compare: {corner} model arcs differ, only in the old {missing}, only in the new {extra}")
            continue
        if tolerance is None:
            print(f"release compare: {corner} model, the same {len(old)} tables of the same arcs")
            continue
        worst = (0.0, None)
        for key, values in old.items():
            if len(values) != len(new[key]):
                failed.append(f"{corner} tables")
                print(f"release compare: {corner} table sizes differ at {key}")
                break
            for a, b in zip(values, new[key]):
                if abs(a - b) > worst[0]:
                    worst = (abs(a - b), key)
        where = "" if worst[1] is None else f" at {worst[1][0]} ({worst[1][2] or 'arc'} from {worst[1][1] or '-'}, {worst[1][5]})"
        verdict = "within" if worst[0] <= tolerance else "beyond"
        print(f"release compare: {corner} model, {len(old)} tables, largest difference {worst[0]:.2f} ps{where}, "
              f"{verdict} {tolerance:g} ps")
        if worst[0] > tolerance:
            failed.append(f"{corner} model")


def finish(failed):
    if failed:
        print(f"release compare: FAIL, {', '.join(failed)}")
        sys.exit(1)
    print("release compare: PASS")


if __name__ == "__main__":
    main()
