#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_hash.py : content hash of one flow stage's inputs
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

import yaml

STAGES = {
    "synth": "synth",
    "floorplan": "floorplan",
    "place": "place",
    "cts": "cts",
    "grt": "grt",
    "route": "route",
    "finish": "final",
}

ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?([A-Za-z0-9_]+)\s*(?:\?=|:=|\+=|=)")


def digest(data):
    return hashlib.sha256(data).hexdigest()


def variable_stages():
    path = os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
    with open(path) as handle:
        table = yaml.safe_load(handle)
    return {name: entry.get("stages") for name, entry in table.items()}


def logical_lines(text):
    line = ""
    for raw in text.splitlines():
        if raw.endswith("\\"):
            line += raw[:-1] + " "
            continue
        line += raw
        yield line
        line = ""
    if line:
        yield line


def config_lines(path, stage, known):
    """Setting lines of a make file that bear on the stage."""
    kept = []
    with open(path) as handle:
        text = handle.read()
    for line in logical_lines(text):
        stripped = " ".join(line.split())
        if not stripped or stripped.startswith("#"):
            continue
        match = ASSIGNMENT.match(stripped)
        if match:
            stages = known.get(match.group(1))
            if stages and "All stages" not in stages and STAGES[stage] not in stages:
                continue
        kept.append(stripped)
    return "\n".join(kept).encode()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, choices=sorted(STAGES))
    parser.add_argument("--previous", default="")
    parser.add_argument("--root", default=".")
    parser.add_argument("--config", action="append", default=[])
    parser.add_argument("--file", action="append", default=[])
    parser.add_argument("--text", action="append", default=[])
    options = parser.parse_args()

    known = variable_stages()
    rows = [(digest(options.previous.encode()), "previous stage")]
    for path in options.config:
        data = config_lines(os.path.join(options.root, path), options.stage, known)
        rows.append((digest(data), f"config {path} ({options.stage} settings)"))
    for path in options.file:
        full = os.path.join(options.root, path)
        if not os.path.isfile(full):
            sys.exit(f"stage_hash.py: missing input {path}")
        with open(full, "rb") as handle:
            rows.append((digest(handle.read()), f"file {path}"))
    for text in options.text:
        rows.append((digest(text.encode()), f"text {text}"))

    listing = "".join(f"{value}  {name}\n" for value, name in rows)
    sys.stdout.write(listing)
    print(digest(listing.encode()))


if __name__ == "__main__":
    main()
