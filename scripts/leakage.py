#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# leakage.py : leakage, cells and area by Vt flavor and role
# ----------------------------------------------------------------------------

import argparse
import collections
import sys

ROLES = ["clock", "register", "port_buffer", "hold", "rest"]
FLAVORS = ["R", "L", "SL"]


def flavor(master):
    for suffix in ("SL", "L", "R"):
        if master.endswith("_" + suffix):
            return suffix
    return "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="signoff's power/instances.tsv at the typical corner")
    parser.add_argument("roles", help="roles.tsv from scripts/roles.tcl")
    options = parser.parse_args()

    leakage = {}
    with open(options.instances) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            leakage[fields[0]] = float(fields[4]) * 1e9

    watts = collections.defaultdict(float)
    count = collections.Counter()
    area = collections.defaultdict(float)
    macro = 0.0
    missing = []
    with open(options.roles) as handle:
        next(handle)
        for line in handle:
            name, master, role, cell_area = line.rstrip("\n").split("\t")
            if role == "physical":
                continue
            if name not in leakage:
                missing.append(name)
                continue
            if role == "macro":
                macro += leakage[name]
                continue
            key = (flavor(master), role)
            watts[key] += leakage[name]
            count[key] += 1
            area[key] += float(cell_area)
    if missing:
        sys.exit(f"leakage.py: {len(missing)} instances have no power row, first {missing[0]}")

    total = sum(watts.values())
    print("| Role | " + " | ".join(f"{f} nW" for f in FLAVORS) + " | Total nW | Share | Cells | Area um2 |")
    print("|---|" + "---:|" * (len(FLAVORS) + 4))
    for role in ROLES:
        row = [watts[(f, role)] for f in FLAVORS]
        cells = sum(count[(f, role)] for f in FLAVORS + ["-"])
        cell_area = sum(area[(f, role)] for f in FLAVORS + ["-"])
        print(f"| {role} | " + " | ".join(f"{v:,.0f}" for v in row)
              + f" | {sum(row):,.0f} | {100 * sum(row) / total:.1f}% | {cells:,} | {cell_area:,.1f} |")
    row = [sum(watts[(f, role)] for role in ROLES) for f in FLAVORS]
    cells = sum(count.values())
    print("| all | " + " | ".join(f"{v:,.0f}" for v in row)
          + f" | {total:,.0f} | 100% | {cells:,} | {sum(area.values()):,.1f} |")
    print("| share | " + " | ".join(f"{100 * v / total:.1f}%" for v in row) + " | | | | |")
    print(f"\nMacro leakage (not counted): {macro:,.0f} nW")


if __name__ == "__main__":
    main()
