#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_deck.py : run-time copy of the flow's DRC deck
# ----------------------------------------------------------------------------
"""Usage: drc_deck.py [options] DECK OUT

Writes OUT, a KLayout DRC script with the rules of DECK unchanged. Only the
run mode, the threads, the tiling and the choice of rules differ. After every
statement of the rule section the copy logs its wall time and memory to the
file given by -rd marks_file.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

MODE_LINE = re.compile(r"^\s*(deep|flat|tiles\(.*\)|tile_borders\(.*\)|no_borders|threads\(.*\))\s*(#.*)?$")
ASSIGNED = re.compile(r"^\s*\(?\s*([a-z_]\w*(?:\s*,\s*[a-z_]\w*)*)\s*\)?\s*=[^=~]")
NAME = re.compile(r"\b[a-z_]\w*\b")
OUTPUT = re.compile(r'\.output\(\s*("(?:[^"\\]|\\.)*")\s*(?:,\s*)?("(?:[^"\\]|\\.)*")?')

MARKER = '''
# Markers are written for every placement, at the top cell, in every mode.
# In deep mode a report otherwise holds one marker a cell variant with a
# single sample placement, which cannot be compared with a flat run.
class RBA::RdbCategory
  alias_method :scan_collection_in_cells, :scan_collection
  def scan_collection(cell, trans, data, flat = false, *rest)
    scan_collection_in_cells(cell, trans, data, true, *rest)
  end
end

# per-statement wall time and memory
$drc_marks = ($marks_file ? File.open($marks_file, "w") : nil)
$drc_clock = Time.now
def drc_mark(line, rule)
  return unless $drc_marks
  status = File.read("/proc/self/status")
  rss, peak = %w(VmRSS VmHWM).collect { |key| status[/#{key}:\\s+(\\d+)/, 1].to_i }
  $drc_marks.puts([line, rule, "%.3f" % (Time.now - $drc_clock), rss, peak].join("\\t"))
  $drc_marks.flush
  # Resetting the high-water mark makes the next peak that of the next statement.
  File.write("/proc/self/clear_refs", "5") rescue nil
  $drc_clock = Time.now
end
'''


def fail(text):
    print(f"drc_deck.py: {text}", file=sys.stderr)
    sys.exit(2)


def rule_name(line):
    """Name of the rule that a statement writes, as the report will show it."""
    found = OUTPUT.search(line)
    if not found:
        return None
    name = found.group(1)[1:-1]
    if not name.strip() and found.group(2):
        name = found.group(2)[1:-1]
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if half and name == name[:half] * 2 else name


def label(line):
    """Name of a statement that writes no rule: the layers it makes or drops."""
    if match := ASSIGNED.match(line):
        return "layer " + re.sub(r"\s*,\s*", "+", match.group(1))
    return "drop " + line.split(".forget")[0].strip() if ".forget" in line else "statement"


def statements(text):
    """(index, line) of each statement of the rule section, one a line."""
    lines = text.split("\n")
    begin = next((i for i, line in enumerate(lines) if line.startswith('info("DRC section")')), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("if OFFGRID")), None)
    if begin is None or end is None:
        fail("the deck has no rule section between its DRC and GRID sections")
    found = []
    for index in range(begin + 1, end):
        line = lines[index]
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        if line.count("(") != line.count(")") or re.match(r"^\s*(if|def|class|end|do)\b", line):
            fail(f"line {index + 1} is not one whole statement: {line[:60]!r}")
        found.append(index)
    return lines, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("deck")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--mode", choices=("deep", "flat", "tiles"), default="deep")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, help="tile size in um, tiles mode")
    parser.add_argument("--border", type=float, default=0.0, help="least tile border in um, tiles mode")
    parser.add_argument("--rules", default="", help="keep only these rules (A,B#2: B's second statement)")
    parser.add_argument("--skip", default="", help="leave these rules out")
    parser.add_argument("--list", action="store_true", help="print each statement's line and rule, then stop")
    args = parser.parse_args()

    text = ElementTree.parse(args.deck).findtext("text")
    if not text:
        fail(f"{args.deck}: no deck text")
    lines, rule_lines = statements(text)
    # The text starts on the line of the <text> element, so its line n is the file's n + offset.
    offset = next(i for i, line in enumerate(Path(args.deck).read_text().split("\n")) if "<text>" in line)
    names = {index: rule_name(lines[index]) for index in rule_lines}
    seen, keys = {}, {}
    for index in rule_lines:
        if names[index]:
            seen[names[index]] = seen.get(names[index], 0) + 1
            keys[index] = {names[index], f"{names[index]}#{seen[names[index]]}"}

    if args.list:
        for index in rule_lines:
            print(f"{index + 1 + offset}\t{names[index] or label(lines[index])}")
        return
    if not args.out:
        fail("no OUT given")
    if args.mode == "tiles" and not args.tile:
        fail("tiles mode needs --tile")

    # rule choice
    wanted = {name for name in args.rules.split(",") if name}
    skipped = {name for name in args.skip.split(",") if name}
    known = set().union(*keys.values())
    if unknown := (wanted | skipped) - known:
        fail(f"the deck has no rule {', '.join(sorted(unknown))}")
    keep = {index for index in rule_lines if names[index]
            and (not wanted or keys[index] & wanted) and not keys[index] & skipped}

    # Layers that the kept rules read, back to the inputs
    assigned = {}
    for index in rule_lines:
        if not names[index] and (match := ASSIGNED.match(lines[index])):
            for variable in re.split(r"\s*,\s*", match.group(1)):
                assigned[variable] = index
    pending = list(keep)
    while pending:
        index = pending.pop()
        for variable in set(NAME.findall(lines[index])) & set(assigned):
            if assigned[variable] not in keep:
                keep.add(assigned[variable])
                pending.append(assigned[variable])
    kept_variables = {variable for variable, index in assigned.items() if index in keep}
    for index in rule_lines:
        if not names[index] and index not in keep and ".forget" in lines[index]:
            if set(NAME.findall(lines[index].split(".forget")[0])) <= kept_variables:
                keep.add(index)

    # run mode
    mode = {"deep": ["deep"], "flat": ["flat"],
            "tiles": [f"tiles({args.tile}.um)", f"tile_borders({args.border}.um)"]}[args.mode]
    mode += [f"threads({args.threads})"]
    out, placed = [], False
    for index, line in enumerate(lines):
        if MODE_LINE.match(line) and index < rule_lines[0]:
            if not placed:
                out += mode + [MARKER]
                placed = True
            continue
        if index in rule_lines and index not in keep:
            continue
        out.append(line)
        if index in rule_lines:
            out.append(f'drc_mark({index + 1 + offset}, "{names[index] or label(lines[index])}")')
    if not placed:
        fail("the deck sets no run mode to replace")
    out.append('drc_mark(0, "END")')
    Path(args.out).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
