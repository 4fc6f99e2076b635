#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# estimate_compare.py : batch slack estimate against extracted slack
# ----------------------------------------------------------------------------
"""An endpoint is touched when its setup or hold slack in the last batch dump
differs from the start by more than --touch. The error is the estimate less
the extracted slack, so a positive error is optimistic.
"""

import argparse
import json
import re
import sys
from pathlib import Path

SCENES = ["func_slow", "func_fast", "test_slow", "test_fast"]
ENDPOINT_COLUMNS = ["pin", "setup_slack", "hold_slack", "clock"]
EDIT_FIELDS = {"swap": 5, "resize": 8, "remove_buffer": 6, "insert_buffer": 10, "reroute": 3}
HEADER_KEYS = {"reclaim-changes", "start", "settings", "dbu"}
STATE_COMMANDS = {"apply", "revert", "annotate", "restore"}
DUMP_COMMANDS = {"dump_timing", "endpoints"}
WORST_LISTED = 10


def fail(text):
    sys.exit(f"estimate_compare.py: {text}")


def need(path):
    if not path.is_file():
        fail(f"no {path}")
    return path


# ============================================================================
# Readers
# ============================================================================

def slack(path, number, text):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{number}: unparsed slack '{text}'")


def endpoints(path):
    lines = need(path).read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        fail(f"{path}: empty")
    columns = lines[0].split("\t")
    for column in ENDPOINT_COLUMNS:
        if column not in columns:
            fail(f"{path}: no column {column}")
    pin, setup, hold = (columns.index(c) for c in ENDPOINT_COLUMNS[:3])
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields where the header has {len(columns)}")
        name = fields[pin]
        if name in rows:
            fail(f"{path}:{number}: {name} repeated")
        rows[name] = (slack(path, number, fields[setup]), slack(path, number, fields[hold]))
    return rows


def edit_lines(path):
    edits = []
    for number, line in enumerate(need(path).read_text().split("\n"), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] in HEADER_KEYS:
            continue
        if fields[0] not in EDIT_FIELDS:
            fail(f"{path}:{number}: unknown edit '{fields[0]}'")
        if len(fields) != EDIT_FIELDS[fields[0]]:
            fail(f"{path}:{number}: {fields[0]} with {len(fields)} fields, "
                 f"expected {EDIT_FIELDS[fields[0]]}")
        edits.append(fields)
    return edits


def guards(run):
    path = run / "summary.json"
    if not path.is_file():
        return 10.0, 5.0, "assumed, the run has no summary.json"
    try:
        data = json.loads(path.read_text())
        return float(data["guards"]["setup"]), float(data["guards"]["hold"]), "from summary.json"
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no guards.setup and guards.hold ({error})")


# ============================================================================
# Kept list
# ============================================================================

# A revert or annotation after the last dump would leave that dump on a list
# other than the routed one, so the comparison would mean nothing.
def check_logs(run):
    for scene in SCENES:
        path = need(run / "logs" / f"worker_{scene}.log")
        last_dump = last_change = -1
        for number, line in enumerate(path.read_text().split("\n")):
            match = re.match(r"reclaim-worker: (\w+) (took|failed)", line)
            if not match:
                continue
            if match.group(2) == "failed":
                fail(f"{path}:{number + 1}: {match.group(1)} failed")
            if match.group(1) in DUMP_COMMANDS:
                last_dump = number
            elif match.group(1) in STATE_COMMANDS:
                last_change = number
        if last_dump < 0:
            fail(f"{path}: no timing dump")
        if last_change > last_dump:
            fail(f"{path}:{last_change + 1}: the worker changed its design after the last dump")


def cell_state(edits, state, reverting=False):
    masters, removed, inserted = state
    for fields in (reversed(edits) if reverting else edits):
        kind = fields[0]
        if kind in ("swap", "resize"):
            instance, old, new = fields[2:5]
            masters.setdefault(instance, [old, old])[1] = old if reverting else new
        elif kind == "remove_buffer":
            (removed.discard if reverting else removed.add)(fields[2])
        elif kind == "insert_buffer":
            if reverting:
                inserted.pop(fields[2], None)
            else:
                inserted[fields[2]] = fields[3]


def final_cells(state):
    masters, removed, inserted = state
    changed = {name: pair[1] for name, pair in masters.items() if pair[0] != pair[1]}
    return changed, removed, inserted


# The workers' design after every apply and revert, against the routed list
def check_kept_list(run, round_dir):
    bodies = []
    for path in (run / "batches").glob("*.tsv"):
        match = re.fullmatch(r"(apply|revert)_(\d+)\.tsv", path.name)
        if match:
            bodies.append((int(match.group(2)), match.group(1), path))
    if not bodies:
        fail(f"{run / 'batches'}: no apply or revert bodies")
    workers = ({}, set(), {})
    for _, kind, path in sorted(bodies):
        cell_state(edit_lines(path), workers, reverting=(kind == "revert"))
    routed_edits = edit_lines(round_dir / "changes.tsv")
    routed = ({}, set(), {})
    cell_state(routed_edits, routed)
    for label, left, right in zip(("changed masters", "removed buffers", "inserted buffers"),
                                  final_cells(workers), final_cells(routed)):
        if left != right:
            fail(f"{label} differ between the batch bodies and {round_dir / 'changes.tsv'}")
    return len(routed_edits), len(bodies)


# ============================================================================
# Comparison
# ============================================================================

def moved(before, after, touch):
    if (before is None) != (after is None):
        return True
    return before is not None and abs(after - before) > touch


def percentile(values, fraction):
    ordered = sorted(values)
    rank = max(1, -(-len(ordered) * fraction // 1))
    return ordered[int(rank) - 1]


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def errors(names, start, batch, extracted, column, guard):
    rows = []
    unmatched = 0
    for name in names:
        estimate, final = batch[name][column], extracted[name][column]
        if estimate is None and final is None:
            continue
        if estimate is None or final is None:
            unmatched += 1
            continue
        rows.append((estimate - final, name, start[name][column], estimate, final))
    result = {"compared": len(rows), "unmatched": unmatched}
    if not rows:
        return result
    values = [row[0] for row in rows]
    worst = sorted(rows, reverse=True)
    result.update({
        "mean": sum(values) / len(values),
        "median": median(values),
        "p95_abs": percentile([abs(v) for v in values], 0.95),
        "worst_optimistic": worst[0][0] if worst[0][0] > 0 else None,
        "worst_endpoint": worst[0][1] if worst[0][0] > 0 else None,
        "over_guard": sum(1 for v in values if v > guard),
        "worst": [
            {"endpoint": n, "start": s, "estimate": e, "extracted": f, "error": round(d, 3)}
            for d, n, s, e, f in worst[:WORST_LISTED] if d > 0
        ],
    })
    return result


def compare_scene(run, round_dir, scene, touch, guard_setup, guard_hold):
    start = endpoints(run / "start" / f"endpoints_{scene}.tsv")
    batch = endpoints(run / "batches" / f"endpoints_batch_{scene}.tsv")
    extracted = endpoints(round_dir / f"endpoints_eco_{scene}.tsv")
    if start.keys() != batch.keys() or batch.keys() != extracted.keys():
        fail(f"{scene}: the start, batch and extracted dumps list different endpoints")

    touched = sorted(
        name for name in batch
        if moved(start[name][0], batch[name][0], touch) or moved(start[name][1], batch[name][1], touch)
    )
    return {
        "scene": scene.replace("_", "/"),
        "endpoints": len(batch),
        "touched": len(touched),
        "setup": errors(touched, start, batch, extracted, 0, guard_setup),
        "hold": errors(touched, start, batch, extracted, 1, guard_hold),
    }


# ============================================================================
# Output
# ============================================================================

def cell(value):
    return "-" if value is None else f"{value:+.2f}"


def table(results):
    lines = [
        "| Scene | Check | Touched | Compared | Mean (ps) | Median (ps) | P95 abs (ps) "
        "| Worst optimistic (ps) | At endpoint | Over guard |",
        "|---|---|---:|---:|---:|---:|---:|---:|---|---:|",
    ]
    for result in results:
        for check in ("setup", "hold"):
            data = result[check]
            p95 = data.get("p95_abs")
            lines.append(" | ".join([
                f"| {result['scene']}", check, str(result["touched"]), str(data["compared"]),
                cell(data.get("mean")), cell(data.get("median")),
                "-" if p95 is None else f"{p95:.2f}",
                cell(data.get("worst_optimistic")),
                f"`{data['worst_endpoint']}`" if data.get("worst_endpoint") else "none",
                str(data.get("over_guard", 0)) + " |",
            ]))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Batch estimate against extracted slack.")
    parser.add_argument("run", type=Path, help="reclaim run folder")
    parser.add_argument("--round", type=int, default=1, help="ECO round to compare with (1)")
    parser.add_argument("--touch", type=float, default=0.5, help="slack move that marks a touched endpoint, ps")
    parser.add_argument("--json", type=Path, help="also write the figures here")
    options = parser.parse_args()

    run = options.run
    round_dir = run / "rounds" / f"round_{options.round}"
    need(round_dir / "changes.tsv")
    guard_setup, guard_hold, guard_source = guards(run)
    check_logs(run)
    lines, bodies = check_kept_list(run, round_dir)
    results = [
        compare_scene(run, round_dir, scene, options.touch, guard_setup, guard_hold)
        for scene in SCENES
    ]

    print(f"Run {run}, round {options.round}: {lines} edit lines, matching the "
          f"workers' design after {bodies} batch bodies.")
    print(f"Guards: setup {guard_setup:g} ps, hold {guard_hold:g} ps ({guard_source}). "
          f"Touched: setup or hold moved by more than {options.touch:g} ps. "
          f"Error: estimate less extracted, positive is optimistic.")
    print()
    print(table(results))
    unmatched = sum(r[c]["unmatched"] for r in results for c in ("setup", "hold"))
    if unmatched:
        print()
        print(f"{unmatched} touched slacks are timed in one dump and unconstrained in the other.")

    if options.json:
        options.json.write_text(json.dumps({
            "run": str(run),
            "round": options.round,
            "edit_lines": lines,
            "touch_ps": options.touch,
            "guards": {"setup": guard_setup, "hold": guard_hold, "source": guard_source},
            "scenes": results,
        }, indent=2) + "\n")


if __name__ == "__main__":
    main()
