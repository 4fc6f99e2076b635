#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# e2e.sh : reclaim end to end on the reduced start
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
run=build/ci/run
rm -rf "$run" build/ci/e2e.miss
mkdir -p build/ci

"$RECLAIM" run "$CI_SETTINGS" 2>&1 | tee build/ci/e2e.out
status=${PIPESTATUS[0]}

# Known miss
# A row ci:e2e in tests/known_misses.tsv names the router error that stops
# the run. That stop is reported and the parts that judge the result are
# left out; any other failure fails, and so does a listed miss that passes.
pattern=$(awk -F '\t' '$1 == "ci:e2e" { print $2 }' tests/known_misses.tsv)
if [ -n "$pattern" ]; then
  if [ "$status" -eq 0 ]; then
    echo "e2e.sh: the run passed but is listed in tests/known_misses.tsv as ci:e2e"
    exit 1
  fi
  if [ "$status" -eq 4 ] && grep -q -- "$pattern" build/ci/e2e.out; then
    echo "e2e.sh: known miss: the run stopped with exit 4 on $pattern (tests/known_misses.tsv)"
    echo "$pattern" > build/ci/e2e.miss
    exit 0
  fi
  echo "e2e.sh: the run failed with exit $status, not on the listed $pattern"
  exit 1
fi
[ "$status" -eq 0 ] || exit "$status"
"$RECLAIM" report "$run"
