#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bars.py : start against result from two signoff runs
# ----------------------------------------------------------------------------
"""Print the requirements' bars as a Markdown table.

Usage: bars.py START_OUT RESULT_OUT NOISE_OUT

All three are signoff --out folders: the start, the result, and the
no-edit reroute of the result's nets. A scene's setup WNS and TNS may fall
below the start's by as far as signoff finds them moved, either way, in the
no-edit reroute, and no further. Standard-cell leakage comes from
power/instances.tsv, timing from timing/<mode>/<corner>/sta.tsv, and the
rest from report.json. A figure that a folder lacks stops the script.
"""

import csv
import json
import re
import sys
from pathlib import Path

SCENES = [("func", "SS"), ("func", "FF"), ("test", "SS"), ("test", "FF")]
CORNERS = {"SS": "slow", "FF": "fast"}
SETUP_CHECKS = {"setup", "output setup", "recovery"}
HOLD_CHECKS = {"hold", "output hold", "removal"}
MACROS = re.compile(r"^fakeram")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(text):
    sys.exit(f"bars.py: {text}")


# ============================================================================
# Readers
# ============================================================================

def leakage(out):
    path = out / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no {path}")
    by_flavor = {"R": 0.0, "L": 0.0, "SL": 0.0}
    with path.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row["cell"]
            if MACROS.match(cell):
                continue
            match = FLAVOR.search(cell)
            if not match:
                fail(f"{path}: {cell} is neither a macro nor an ASAP7 cell")
            by_flavor[match.group(1)] += float(row["leakage_w"])
    return by_flavor


def scene_timing(out, mode, corner):
    path = out / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"no {path}")
    setup = []
    hold = []
    with path.open() as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 5:
                fail(f"{path}: short slack line: {line.strip()}")
            kind, value = fields[2], float(fields[4])
            if kind in SETUP_CHECKS:
                setup.append(value)
            elif kind in HOLD_CHECKS:
                hold.append(value)
            else:
                fail(f"{path}: unknown check {kind}")
    if not setup or not hold:
        fail(f"{path}: no setup or no hold slack")
    return {
        "wns": min(setup) * 1000,
        "tns": sum(min(value, 0.0) for value in setup) * 1000,
        "hold": min(hold) * 1000,
        "hold_viol": sum(1 for value in hold if value < 0),
    }


def report(out):
    path = out / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    return json.loads(path.read_text())


# Most pins over the limit in any scene, or None where signoff judges no such limit
def over(data, kind):
    check = data["checks"].get("electrical")
    if check is None or not check.get("items"):
        fail("electrical was not run")
    counts = []
    for item in check["items"]:
        if item["name"].split("/")[0] != kind:
            continue
        match = re.match(r"(\d+) pins over", item["text"])
        if not match:
            fail(f"unparsed electrical item: {item['text']}")
        counts.append(int(match.group(1)))
    return max(counts) if counts else None


# Signoff lists no item for a limit that neither the SDC nor Liberty sets, and
# leaves its report empty. That is taken as no limit, and anything else stops.
def unlimited(start_out, result_out, kind):
    for out in (start_out, result_out):
        for mode, corner in SCENES:
            path = out / "timing" / mode / corner / f"max_{kind}.rpt"
            if not path.is_file():
                fail(f"no {path}, so {kind} is unjudged")
            if path.read_text().strip():
                fail(f"{path} lists pins that the electrical check does not")
    return ("no limit", "no limit", "", "met (no limit is set)")


# A reroute moves slack either way, so the noise is the size of the move.
def allowance(start, noise):
    return abs(noise["wns"] - start["wns"]), abs(noise["tns"] - start["tns"])


def verdict(data, name):
    check = data["checks"].get(name)
    return "missing" if check is None else check["status"]


# ============================================================================
# Table
# ============================================================================

def main():
    if len(sys.argv) != 4:
        fail("usage: bars.py START_OUT RESULT_OUT NOISE_OUT")
    start_out, result_out, noise_out = (Path(arg) for arg in sys.argv[1:4])
    start, result = report(start_out), report(result_out)
    rows = []

    before, after = leakage(start_out), leakage(result_out)
    total_before, total_after = sum(before.values()), sum(after.values())
    cut = 100 * (1 - total_after / total_before)
    rows.append(("standard-cell leakage at TT (nW)", f"{total_before * 1e9:.1f}",
                 f"{total_after * 1e9:.1f}", f"{cut:.1f}% cut", "met" if cut >= 20 else "missed"))
    for flavor in ("SL", "L", "R"):
        rows.append((f"  of it {flavor}", f"{before[flavor] * 1e9:.1f}", f"{after[flavor] * 1e9:.1f}", "", ""))

    for mode, corner in SCENES:
        old = scene_timing(start_out, mode, corner)
        new = scene_timing(result_out, mode, corner)
        scene = f"{mode}/{corner}"
        wns_noise, tns_noise = allowance(old, scene_timing(noise_out, mode, corner))
        wns_ok = new["wns"] >= old["wns"] - wns_noise - 1e-6
        tns_ok = new["tns"] >= old["tns"] - tns_noise - 1e-6
        rows.append((f"{scene} setup WNS (ps)", f"{old['wns']:.1f}", f"{new['wns']:.1f}",
                     f"no-edit move {wns_noise:.1f}", "met" if wns_ok else "missed"))
        rows.append((f"{scene} setup TNS (ps)", f"{old['tns']:.1f}", f"{new['tns']:.1f}",
                     f"no-edit move {tns_noise:.1f}", "met" if tns_ok else "missed"))
        hold_ok = new["hold_viol"] <= old["hold_viol"] and (new["hold"] >= 0 or new["hold"] >= old["hold"])
        rows.append((f"{scene} worst hold (ps)", f"{old['hold']:.1f}", f"{new['hold']:.1f}", "",
                     "met" if hold_ok else "missed"))
        rows.append((f"{scene} hold violations", str(old["hold_viol"]), str(new["hold_viol"]), "", ""))

    for kind in ("slew", "capacitance", "fanout"):
        old, new = over(start, kind), over(result, kind)
        if old is None and new is None:
            rows.append((f"{kind} pins over their limit", *unlimited(start_out, result_out, kind)))
            continue
        if old is None or new is None:
            fail(f"{kind} is judged in one run and not the other")
        rows.append((f"{kind} pins over their limit", str(old), str(new), "",
                     "met" if new <= old else "missed"))

    area_before = start["figures"]["cell_area_um2"]
    area_after = result["figures"]["cell_area_um2"]
    rows.append(("cell area (um2)", f"{area_before:.2f}", f"{area_after:.2f}",
                 f"{area_after - area_before:+.2f}", "met" if area_after <= area_before + 1e-6 else "missed"))
    for name in ("placement", "routing", "equiv"):
        old, new = verdict(start, name), verdict(result, name)
        rows.append((f"signoff {name}", old, new, "", "met" if new == "pass" else "missed"))

    print("| Figure | Start | Result | Change | Bar |")
    print("|---|---|---|---|---|")
    for row in rows:
        print("| " + " | ".join(row) + " |")
    print()
    print(f"Setup WNS and TNS may fall by as far as signoff finds them moved in the no-edit reroute ({noise_out}).")


if __name__ == "__main__":
    main()
