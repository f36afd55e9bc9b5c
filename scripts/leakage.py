#!/usr/bin/env python3
"""Leakage by cell flavour from sign-off's power table (power/instances.tsv)."""

import csv
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: leakage.py INSTANCES_TSV")
    totals = {}
    count = 0
    with open(sys.argv[1]) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row["cell"]
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
            flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "macros and others"
            totals[flavour] = totals.get(flavour, 0.0) + float(row["leakage_w"])
            count += 1
    if count == 0:
        sys.exit(f"leakage: FAIL, no instances in {sys.argv[1]}")
    total = sum(totals.values())
    for flavour in ("RVT", "LVT", "SLVT", "macros and others"):
        value = totals.get(flavour, 0.0)
        print(f"leakage: {flavour:18s} {value * 1e6:10.1f} uW  {100 * value / total if total else 0:5.1f}%")
    print(f"leakage: total {total * 1e6:.1f} uW over {count} instances")


if __name__ == "__main__":
    main()
