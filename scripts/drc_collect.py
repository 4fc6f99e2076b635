#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_collect.py : rule times and joined report of a split DRC run
# ----------------------------------------------------------------------------
"""Usage: drc_collect.py DECK OUT_FOLDER GROUP...

Each group folder under OUT_FOLDER holds the deck.drc that drc_deck.py wrote,
its marks.tsv, rc (the exit code), time.txt (GNU time -v) and, once the deck
has finished, markers.lyrdb. Writes rules.tsv and rules.md with every
statement's wall time and peak memory, and joins the groups' reports into
OUT_FOLDER/markers.lyrdb only when every rule of DECK has finished in some
group. Exit code 1 otherwise, 2 on a missing or unparsed file.
"""

import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

MARK = re.compile(r'^drc_mark\((\d+), "([^"]*)"\)$', re.M)


def fail(text):
    print(f"drc_collect.py: {text}", file=sys.stderr)
    sys.exit(2)


def group_state(folder):
    """(statements planned, statements done, exit code, peak resident kB, wall seconds)."""
    deck = folder / "deck.drc"
    if not deck.is_file():
        fail(f"no {deck}")
    planned = [(int(line), rule) for line, rule in MARK.findall(deck.read_text()) if line != "0"]
    done = {}
    if (folder / "marks.tsv").is_file():
        for row in (folder / "marks.tsv").read_text().splitlines():
            fields = row.split("\t")
            if len(fields) != 5:
                fail(f"{folder}/marks.tsv: unparsed line {row!r}")
            done[int(fields[0]), fields[1]] = (float(fields[2]), int(fields[4]))
    code = (folder / "rc").read_text().strip() if (folder / "rc").is_file() else "none"
    # The marks reset the kernel's high-water mark after every statement, which
    # also lowers what GNU time reports, so the peak is the largest of both.
    marked = max((peak_kb for _, peak_kb in done.values()), default=None)
    peak = wall = None
    if (folder / "time.txt").is_file():
        text = (folder / "time.txt").read_text()
        if found := re.search(r"Maximum resident set size \(kbytes\): (\d+)", text):
            peak = int(found.group(1))
        if found := re.search(r"Elapsed \(wall clock\) time.*: (?:(\d+):)?(\d+):([\d.]+)", text):
            wall = int(found.group(1) or 0) * 3600 + int(found.group(2)) * 60 + float(found.group(3))
    if marked is not None:
        peak = max(peak or 0, marked)
    return planned, done, code, peak, wall


def join_reports(paths, target):
    base = ElementTree.parse(paths[0])
    root = base.getroot()
    categories, items = root.find("categories"), root.find("items")
    if categories is None or items is None:
        fail(f"{paths[0]}: no categories or items")
    names = {category.findtext("name") for category in categories.findall("category")}
    for path in paths[1:]:
        other = ElementTree.parse(path).getroot()
        if other.findtext("top-cell") != root.findtext("top-cell"):
            fail(f"{path}: another top cell")
        for category in other.find("categories").findall("category"):
            if category.findtext("name") not in names:
                categories.append(category)
                names.add(category.findtext("name"))
        for item in other.find("items").findall("item"):
            items.append(item)
    part = target.with_suffix(".lyrdb.part")
    base.write(part, encoding="utf-8", xml_declaration=True)
    part.rename(target)


def main():
    if len(sys.argv) < 4:
        fail("usage: drc_collect.py DECK OUT_FOLDER GROUP...")
    deck, out, groups = sys.argv[1], Path(sys.argv[2]), sys.argv[3:]
    listed = subprocess.run([str(Path(__file__).with_name("drc_deck.py")), "--list", deck],
                            capture_output=True, text=True, check=True).stdout
    # Two statements of the deck can write one rule, so rules are counted by line.
    rules = {(int(line), rule) for line, rule in (row.split("\t") for row in listed.splitlines())
             if not rule.startswith(("layer ", "drop "))}

    # per statement
    rows, finished, groups_done, summary = [], set(), [], []
    for group in groups:
        planned, done, code, peak, wall = group_state(out / group)
        complete = code == "0" and (out / group / "markers.lyrdb").is_file() and (0, "END") in done
        if complete:
            groups_done.append(out / group / "markers.lyrdb")
        stopped = False
        for line, rule in planned:
            if (line, rule) in done:
                seconds, peak_kb = done[line, rule]
                rows.append((group, line, rule, f"{seconds:.1f}", f"{peak_kb / 1024:.0f}", "done"))
                if complete:
                    finished.add((line, rule))
            else:
                rows.append((group, line, rule, "", "", "running when stopped" if not stopped else "not reached"))
                stopped = True
        summary.append((group, code, f"{wall:.0f}" if wall is not None else "", f"{peak / 1024:.0f}" if peak else "",
                        "finished" if complete else "did not finish"))

    with open(out / "rules.tsv", "w") as table:
        table.write("group\tline\trule\tseconds\tpeak_mb\tstate\n")
        for row in rows:
            table.write("\t".join(map(str, row)) + "\n")
    with open(out / "rules.md", "w") as table:
        table.write("| Group | Exit | Wall (s) | Peak resident (MB) | State |\n|---|---|---:|---:|---|\n")
        for row in summary:
            table.write("| " + " | ".join(row) + " |\n")
        table.write("\n| Group | Deck line | Rule | Wall (s) | Peak resident (MB) | State |\n"
                    "|---|---:|---|---:|---:|---|\n")
        for row in rows:
            table.write("| " + " | ".join(map(str, row)) + " |\n")

    missing = sorted(rules - finished)
    for group, code, _, _, state in summary:
        print(f"drc_collect.py: group {group}: exit {code}, {state}")
    if missing:
        print(f"drc_collect.py: {len(missing)} rules did not finish: "
              f"{', '.join(f'{rule} (line {line})' for line, rule in missing[:12])}"
              + (" ..." if len(missing) > 12 else ""), file=sys.stderr)
        sys.exit(1)
    join_reports(groups_done, out / "markers.lyrdb")
    print(f"drc_collect.py: all {len(rules)} rule statements finished; report in {out / 'markers.lyrdb'}")


if __name__ == "__main__":
    main()
