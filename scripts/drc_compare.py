#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_compare.py : whole-die DRC markers of a result against its start
# ----------------------------------------------------------------------------
"""Usage: drc_compare.py START_FOLDER RESULT_FOLDER

Each folder holds the markers.lyrdb that drc_die.sh wrote. A marker is its
rule and the box of its shape, to the nanometre. The table gives each rule's
markers in the start and the result, and those of the result that the start
does not have. Exit code 1 when there is any such marker, 2 when a report is
missing or does not parse.
"""

import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def fail(text):
    print(f"drc_compare.py: {text}", file=sys.stderr)
    sys.exit(2)


def markers(folder):
    path = Path(folder) / "markers.lyrdb"
    if not path.is_file():
        fail(f"no {path}")
    found = Counter()
    top = None
    try:
        for _, element in ElementTree.iterparse(path):
            if element.tag == "top-cell":
                top = (element.text or "").strip()
            if element.tag != "item":
                continue
            # A marker below the top cell stands for every placement of its
            # cell, so it cannot be matched by place.
            if (element.findtext("cell") or "").strip() != top:
                fail(f"{path}: a marker in cell {element.findtext('cell')}, not the top cell {top}")
            rule = (element.findtext("category") or "").strip().strip("'")
            values = [v.text or "" for v in element.iter("value")]
            if not rule or not values:
                fail(f"{path}: an item without rule or shape")
            numbers = [round(float(x) * 1000) for x in NUMBER.findall(values[0].split(":", 1)[-1])]
            if len(numbers) < 2 or len(numbers) % 2:
                fail(f"{path}: unparsed shape {values[0]!r} of {rule}")
            xs, ys = numbers[0::2], numbers[1::2]
            found[(rule, min(xs), min(ys), max(xs), max(ys))] += 1
            element.clear()
    except ElementTree.ParseError as error:
        fail(f"{path}: {error}")
    return found


def main():
    if len(sys.argv) != 3:
        fail("usage: drc_compare.py START_FOLDER RESULT_FOLDER")
    start, result = markers(sys.argv[1]), markers(sys.argv[2])

    # per rule
    rules = sorted({key[0] for key in start} | {key[0] for key in result})
    rows = []
    for rule in rules:
        before = sum(n for key, n in start.items() if key[0] == rule)
        after = sum(n for key, n in result.items() if key[0] == rule)
        new = sum(max(0, n - start.get(key, 0)) for key, n in result.items() if key[0] == rule)
        gone = sum(max(0, n - result.get(key, 0)) for key, n in start.items() if key[0] == rule)
        rows.append({"rule": rule, "start": before, "result": after, "new": new, "gone": gone})

    print("| Rule | Start | Result | New | Gone |")
    print("|---|---:|---:|---:|---:|")
    for row in rows:
        print(f"| {row['rule']} | {row['start']} | {row['result']} | {row['new']} | {row['gone']} |")
    total_new = sum(row["new"] for row in rows)
    print()
    print(f"{sum(start.values())} markers in the start, {sum(result.values())} in the result, "
          f"{total_new} of them where the start has none")
    Path(sys.argv[2], "compare.json").write_text(json.dumps({"rules": rows, "new": total_new}, indent=1) + "\n")
    sys.exit(1 if total_new else 0)


if __name__ == "__main__":
    main()
