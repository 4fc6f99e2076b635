#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scripts.sh : the project's report scripts on known inputs
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cases=tests/cases/drc
work=$(mktemp -d)
status=0

# expect CODE COMMAND...: the command must exit with CODE
expect() {
  local code=$1
  shift
  "$@" > "$work/out.txt" 2>&1
  local got=$?
  if [ "$got" != "$code" ]; then
    echo "scripts.sh: FAILED: $* exited $got, expected $code"
    cat "$work/out.txt"
    status=1
  else
    echo "scripts.sh: ok: $* exited $got"
  fi
}

# drc_compare.py: same markers, one new marker, a missing report
mkdir -p "$work/same" "$work/new"
cp "$cases/start/markers.lyrdb" "$work/same/"
cp "$cases/result/markers.lyrdb" "$work/new/"
expect 0 scripts/drc_compare.py "$cases/start" "$work/same"
expect 1 scripts/drc_compare.py "$cases/start" "$work/new"
grep -q '^| M3.S.1 | 0 | 1 | 1 | 0 |$' "$work/out.txt" \
  || { echo "scripts.sh: FAILED: the new M3.S.1 marker is not in the table"; status=1; }
expect 2 scripts/drc_compare.py "$cases/start" "$work/none"

rm -rf "$work"
exit $status
