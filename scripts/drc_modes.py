#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_modes.py : one layout's DRC markers from two run modes
# ----------------------------------------------------------------------------
"""Usage: drc_modes.py REFERENCE_FOLDER OTHER_FOLDER

Both folders hold the markers.lyrdb of the same layout, written by the deck
in two run modes. Deep mode cuts a marker at cell edges and tiles cut it at
tile edges, so markers are compared by the area they cover: each rule's
polygons, edge pairs (as their polygon) and edges (widened by one database
unit) are merged, and the rule matches when the two areas are the same.
Exit code 1 when any rule differs, 2 when a report is missing, does not
parse or holds markers below the top cell.
"""

import json
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DBU = 0.00025


def fail(text):
    print(f"drc_modes.py: {text}", file=sys.stderr)
    sys.exit(2)


def rule_name(category):
    name = category.strip("'").split(" :")[0].strip() or "M1.S.2"
    half = len(name) // 2
    return name[:half] if half and name == name[:half] * 2 else name


def footprints(folder):
    path = Path(folder) / "markers.lyrdb"
    if not path.is_file():
        fail(f"no {path}")
    report = rdb.ReportDatabase("")
    try:
        report.load(str(path))
    except RuntimeError as error:
        fail(f"{path}: {error}")
    top = report.top_cell_name
    cells = {cell.rdb_id(): cell.name() for cell in report.each_cell()}
    categories = {category.rdb_id(): category.name() for category in report.each_category()}
    scale = db.CplxTrans(DBU).inverted()
    area, count = {}, {}
    for item in report.each_item():
        if cells.get(item.cell_id()) != top:
            fail(f"{path}: a marker lies in {cells.get(item.cell_id())}, not the top cell; write the report flat")
        rule = categories[item.category_id()]
        region = area.setdefault(rule, db.Region())
        count[rule] = count.get(rule, 0) + 1
        values = list(item.each_value())
        if not values:
            fail(f"{path}: a marker of {rule} without a shape")
        for value in values:
            if value.is_polygon():
                region.insert(value.polygon().transformed(scale))
            elif value.is_box():
                region.insert(db.Polygon(value.box().transformed(scale)))
            elif value.is_edge_pair():
                region.insert(value.edge_pair().transformed(scale).polygon(1))
            elif value.is_edge():
                edge = value.edge().transformed(scale)
                region.insert(db.Path([edge.p1, edge.p2], 2, 1, 1).polygon())
            else:
                fail(f"{path}: a marker of {rule} with a shape of no known kind")
    return area, count


def main():
    if len(sys.argv) != 3:
        fail("usage: drc_modes.py REFERENCE_FOLDER OTHER_FOLDER")
    (area_a, count_a), (area_b, count_b) = footprints(sys.argv[1]), footprints(sys.argv[2])

    rows = []
    for rule in sorted(set(area_a) | set(area_b), key=rule_name):
        a, b = area_a.get(rule, db.Region()), area_b.get(rule, db.Region())
        differ = (a ^ b).merged()
        rows.append({"rule": rule_name(rule), "reference": count_a.get(rule, 0), "other": count_b.get(rule, 0),
                     "reference_um2": a.merged().area() * DBU * DBU, "differ_um2": differ.area() * DBU * DBU,
                     "same": differ.is_empty()})

    print("| Rule | Reference markers | Other markers | Reference area (um2) | Differing area (um2) | Same |")
    print("|---|---:|---:|---:|---:|---|")
    for row in rows:
        print(f"| {row['rule']} | {row['reference']} | {row['other']} | {row['reference_um2']:.6f} "
              f"| {row['differ_um2']:.6f} | {'yes' if row['same'] else 'NO'} |")
    unlike = [row["rule"] for row in rows if not row["same"]]
    print()
    print(f"{len(rows)} rules with markers, {len(unlike)} of them differ" + (f": {', '.join(unlike)}" if unlike else ""))
    Path(sys.argv[2], "modes.json").write_text(json.dumps({"rules": rows, "differ": unlike}, indent=1) + "\n")
    sys.exit(1 if unlike else 0)


if __name__ == "__main__":
    main()
